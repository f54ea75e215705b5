First placement of both levels
==============================

Runs: the layout flow through detailed placement (``make layout-port
layout-top``) at the slow corner with 5% OCV and ideal clocks, 4 threads, on
the netlists of the first synthesis. The committed flow SDCs gave ``scan_en``
and ``test_mode`` no input delay, so these runs used copies that added a 0 ps
delay on ``clk_scan`` for both and input delays on the reset ports.

Partition
---------

``ssu_port`` placed cleanly at 61.6% utilization, with every clock positive:
``clk_core`` +135 ps, full rate +212 ps, reduced rate +391 ps. The placer's
routability estimate showed no spot over 100%. Its footprint is 57.888 x
142.560 um, from 4,948 um2 of cells (scan flops counted) over 0.60.

Top
---

``mayfly_ssu`` missed badly. ``clk_core`` WNS was -309 ps with a TNS of
-13.9 ns, 18% of the die was over routing capacity with 1,673% at the inner
corner, and utilization was 67.0% against 52%. About 20,000 buffers were
added. The failing paths fell into three groups::

    u_walker.moved[5] -> u_walker.state[3]                     -309 ps  371 ps logic + 660 um wire
    u_response_merge.u_first_stageN skid_valid -> main_beat[*] -184 ps  one flop drives ~550 enables
    rst_core_n -> u_portN gated outputs -> u_dispatch.credit   -280 ps  760 to 1,070 um

The first two are RTL structure and the third is the raw reset reaching top
flops through the partitions' reset-gated outputs. The outline was derived
from synthesis area, which placement grew by 58%, and the fabric pins were
packed at the inner corner.

Fixes
-----

The RTL now registers its walker compare, gives every wide bus per-slice
copies of its select and enable flops, buffers the fabric response at the
pins and registers every partition output at the top. The outline is now
derived from placed area with a 5% margin, and the stack and response pins are
spread along their edges.

======================================== ========== =========== ================= ============
Top run                                  WNS (ps)   TNS (ns)    Overflow          Utilization
======================================== ========== =========== ================= ============
First placement                          -309       -13.9       96,056 (GR)       67.0%
RTL fan-out and register fixes           -298       -2.25       not measured      not measured
New outline (earlier RTL)                +60        0           4,451 (GR)        49.4%
======================================== ========== =========== ================= ============

The figures of the last two rows come from runs on different RTL, each in
its own build folder, and are combined in the next placement run. The
remaining global-route overflow lies along the north edge of partitions 2
and 3. Clock tree, routing and hold were not run.
