Thresholds, crossing bounds, area and power of release 1.2
===========================================================

Run power-hold-1 reads the files of release-3 (release 1.2, commit
``01c59ad``) and rebuilds nothing. It measures the SLVT share of both routed
levels, counts the Gray pointer bounds in the constraints and reads their
slack in the sign-off timing, follows the partition's utilization from
placement to the routed layout stage by stage, splits the sign-off power of
each level by instance class, and classes every hold buffer by the pins it
pads. No change to the design or the flow follows from it.

What was run, from the work tree on commit ``fec6f46``:

- ``scripts/stage_cells.tcl`` on each stage database of both levels
  (``layout/LEVEL/*.odb`` of release-3), one session per database in the
  place-and-route tool. OpenROAD itself refused the clock tree stage's
  database (``incompatible database schema revision 0.139 > 0.129``), so
  its own ``read_db`` could not be used.
- ``scripts/check_floorplan.py`` on each level's final DEF, for the
  utilization by the floorplan check's own formula.
- ``scripts/power_split.py`` on the sign-off's ``power/instances.tsv`` of
  each level, and, as a cross-check, the sign-off's power inputs (its
  database, typical SPEF, port loads and activity) read again into OpenROAD
  with ``report_power``.
- ``scripts/hold_chains.py`` on the clock tree stage DEF and the final DEF
  of each level, and on a DEF of the partition's fill stage, written from
  its database for the purpose, to part the routed ECO's buffers from the
  rest.
- Reads of the sign-off timing tables (``timing/MODE/CORNER/sta.tsv``),
  ``report.json``, the stage logs and the constraints.

SLVT share
----------

Neither the plan nor the sign-off limits (the two ``limits.toml`` files and
the sign-off command's list of bars) sets a limit on SLVT cells, and
``report.json`` carries no threshold figure. The only count that the project
keeps is the flow's own, at detailed placement, which takes every instance
whose master is of type ``CORE``: logic, buffers and flops, but no fill,
tap, tie or macro. That count is used below, and the share with fill, taps
and ties counted is given beside it. SLVT masters end in ``_SL``.

On release-3's final databases, after the partition's repair swaps and the
top's clock ECO swaps:

============================== =============== =============== ====================
Figure                         ``ssu_port``    ``mayfly_ssu``  Whole block (top and
                                                               eight partitions)
============================== =============== =============== ====================
Cells counted (type ``CORE``)  38,763          51,728          361,832
SLVT cells                     185             309             1,789
SLVT share                     0.48%           0.60%           0.49%
With fill, taps and ties       611 of 108,167  1,245 of
                               (0.56%)         264,271 (0.47%)
Synthesis                      365 of 27,174   102 of 26,116
                               (1.3%)          (0.4%)
Detailed placement (flow log)  73 of 29,630    165 of 40,224
                               (0.2%)          (0.4%)
============================== =============== =============== ====================

The SLVT fill cells (426 in the partition, 936 in the top) carry no logic.
Against a bar of 32% of instances, each level stays below 1% in either
count.

Gray pointer bounds
-------------------

Each partition has three asynchronous FIFOs (command, write data, read
data), each with a 4-bit Gray write pointer and read pointer, so six
pointers and 24 synchronizer bits cross between ``clk_core`` and the stack
clock. In each functional mode of the partition two ``set_max_delay``
commands bound them, each to one period of the receiving clock, with a
``set_false_path -hold`` on the same pins:

================ ============= ============================= ========== ==========
Mode             Direction     Pointers                      Bound      Pins
================ ============= ============================= ========== ==========
``func_full``    core to stack command and write-data write, 1,250 ps   12 ``meta``
                               read-data read                           D pins
``func_full``    stack to core command and write-data read,  1,000 ps   12
                               read-data write
``func_reduced`` core to stack as above                      1,666.7 ps 12
``func_reduced`` stack to core as above                      1,000 ps   12
================ ============= ============================= ========== ==========

That makes four bounds at the partition level, covering 12 pointer
crossings (48 pins) over the two modes. ``scan_shift`` has none, because
both sides then run on ``clk_scan`` and the pointers are timed as ordinary
paths with hold. The top has none: the pointers are inside the partition,
which the top times through its Liberty view. The layout constraints
(``flow.sdc``) bound the pointers only through their clock-to-clock bounds.

The reasons are written in the partition's ``func_full.sdc`` and
``func_reduced.sdc``, under the group comments "Core to stack" and "Stack to
core". The first reads "Each bit is synchronized, so bound it by one stack
period and drop the hold check"; the second only names the pointers and "one
core period". The sign-off configuration's crossing entry gives the scheme's
reason, "Gray pointers of the asynchronous FIFOs, one bit changing at each
step". Sign-off's exceptions check found a reason at all 51 exceptions of
the partition, and its crossings check passed the 24 pointer crossings as
synchronizers.

The sign-off's per-endpoint tables show every one of the 24 ``meta`` D pins
met against its bound, at every corner of both functional modes:

================ ====== ========================== ==========================
Mode             Corner Core to stack, worst slack Stack to core, worst slack
================ ====== ========================== ==========================
``func_full``    SS     +896.6 ps of 1,250         +854.6 ps of 1,000
``func_full``    FF     +1,069.1 ps                +924.5 ps
``func_reduced`` SS     +1,313.3 ps of 1,666.7     +854.6 ps of 1,000
``func_reduced`` FF     +1,485.8 ps                +924.5 ps
================ ====== ========================== ==========================

The longest pointer path is thus 353 ps (core to stack) and 145 ps (stack
to core) at SS. None of these pins appears in the ``setup.rpt`` or
``hold.rpt`` files, which list only the worst paths of each group.

Routed utilization
------------------

By the floorplan check's formula (cells of LEF class ``CORE`` and SRAMs over
the outline less the partitions), on release-3's final DEFs:

============== ========= ======== ==================================
Level          Placed    Routed   Cell area, routed
============== ========= ======== ==================================
``ssu_port``   62.5%     72.1%    5,931.1 of 8,222.0 um2
``mayfly_ssu`` 48.5%     53.2%    7,120.4 and 4,095.3 of SRAMs, of
                                  21,089.5 um2
============== ========= ======== ==================================

Run on the final DEF, the check reports the partition as ``FAIL
utilization 72.1% against 60% (within 4 points)``, because its limit is
meant for placement, and passes the top. The sign-off's own
``utilisation_pct`` (76.4% for the partition) divides by the core area
instead.

The partition's growth, stage by stage (cells and um2, each class named by
the flow's instance names):

=========================== ======= ============ ============= ============= ============== ======
Stage                       Logic   Port buffers Repair        Clock tree    Hold buffers   Util.
=========================== ======= ============ ============= ============= ============== ======
Detailed placement          27,093  993          1,544         0             0              62.5%
                            4,899.7 74.5         166.2
Clock tree                  27,072  993          1,441         368           4,046          67.7%
                            4,900.7 74.3         159.5         74.7          355.5
Global route                27,072  993          1,443         368           4,614          68.3%
                            4,902.9 76.5         162.0         74.7          400.5
Routed ECO (final)          27,072  993          1,443         368           8,887          72.1%
                            4,902.9 76.5         162.0         74.7          715.0
=========================== ======= ============ ============= ============= ============== ======

Of the 790.7 um2 (9.6 points) that routing adds, hold buffers take
715.0 um2 (8.7 points): 4,046 at the clock tree stage (36 before its setup
repair and 4,010 for 1,312 endpoints after it), a net 568 more at global
route and 4,273 for 3,875 endpoints in the routed ECO, which repairs to
15 ps. The clock tree adds 366 buffers and the two stack source buffers,
74.7 um2 (0.9 points). Repair buffers fall by 101 (-4.2 um2) and resizing
moves logic and port buffers by +5.2 um2 in all. Detailed routing and fill
change no cell.

The top grows from 48.5% to 53.2% the same way: 10,943 hold buffers
(872.7 um2), 532 clock cells (99.4 um2, scan clock branches included), 98
delay cells at the register port outputs (10.0 um2) and +14.3 um2 of
repair, while its logic loses 10.0 um2.

Power at the sign-off workload
------------------------------

The sign-off's power folder holds each instance's power
(``power/instances.tsv``) from its run of ``func_full`` at the typical
corner with the workload's activity and the typical SPEF. The table adds
those up by class. The clock network is the flow's clock tree buffers
(``clkbuf_*``), the stack source buffers, the top's scan clock branch cells
and clock ECO buffers, and the RTL's clock muxes and gates; hold and delay
buffers are ``hold*`` and the top's ``scan_delay_*`` output delays.

======================== ============ ============ ===============================
Class (dynamic power)    ``ssu_port`` Top's own    Whole block (top's own and
                                      cells        eight partitions)
======================== ============ ============ ===============================
Clock network            4.313 mW     4.725 mW     39.23 mW
Registers                10.125       11.208       92.21
Hold and delay buffers   0.516        2.080        6.21
Other logic              0.976        15.066       22.87
SRAMs                    n/a          13.467       23.97 (13.47 and 10.5 added)
Leakage, all classes     0.053        0.589        1.01
Total                    15.984       47.135       185.51
======================== ============ ============ ===============================

The top's sign-off total, 185.51 mW, is its own 47.135 mW, eight times the
partition's 15.984 mW (each copy counts with its own run's power) and the
10.5 mW that ``power.macro_mw`` adds to the four SRAMs' Liberty power. Of
the top's other logic, 12.16 mW is in its 13,326 repair buffers
(``rebuffer*``, ``max_length*``, ``load_slew*``), nearly all of them
placed by the repair at global placement. The partition's hold buffers, 8,887 of its 38,763 cells,
draw 0.52 mW, 3.3% of its power.

The sums equal the sign-off figures: clock 4.314 mW against
``clock_power_mw`` 4.3135, registers 10.147 against ``sequential_power_mw``
10.1467, and hold and other logic 1.523 against 1.5239 for the partition;
for the top 4.726, 11.228 and 17.198 against 4.7244, 11.2284 and 17.2001,
so about 2 uW of the top's clock is counted as logic by the sign-off. The
cross-check in OpenROAD on the sign-off's own inputs gave 15.9841 mW for
the partition and 47.1349 mW for the top's own cells, the sign-off's figures
to the last digit shown. Its own groups put the clock buffers among the
combinational cells, because the power session defines no clock.

Hold buffers by the paths they serve
------------------------------------

Each chain starts at a hold buffer that no other hold buffer drives and
ends at the pins that its last buffers load. A load that is a gate is
followed through up to eight gates to registers, ports or macros, and the
start is traced back the same way. Clock sides come from the root of each
register's clock tree. End pins count each pin once per class.

Partition, clock tree stage (4,046 buffers) and final (8,887 buffers):

======================================= ===================== =====================
Class                                   Clock tree stage:     Final: chains,
                                        chains, buffers, pins buffers, pins
======================================= ===================== =====================
Stack inputs to stack registers         137, 1,715, 137       137, 2,157, 137
Stack registers from core and stack     193, 1,045, 193       193, 1,038, 193
Scan-in pins, core tree                 511, 511, 511         3,763, 3,776, 3,763
Scan-in pins, stack tree                95, 95, 95            1,045, 1,045, 1,045
Core inputs to core registers           288, 468, 288         324, 614, 324
FIFO pointer synchronizers              12, 96, 12            24, 108, 24
Other stack registers                   17, 92, 460           21, 104, 550
Other synchronizers (reset, handshake)  5, 19, 5              23, 39, 24
Output port                             1, 2, 1               1, 2, 1
No register reached                     1, 3, 0               2, 4, 0
All                                     1,260, 4,046, 1,355   5,533, 8,887, 5,624
======================================= ===================== =====================

The clock tree stage spends most of its buffers on the stack side: inputs
whose budgets count from the stack clock at the pin, so the data must wait
out the stack tree's insertion (about 13 buffers a pin), and stack
registers behind core-side FIFO words and flags. The layout constraints
check hold on that crossing only in shift, between ``clk_scan_core`` and
``clk_scan`` with 30 ps of uncertainty, so these buffers most likely serve
shift. The Gray pointer synchronizers from the core side take 96 buffers,
though their functional hold is false, which points the same way.
The routed ECO adds 4,123 of its 4,273 buffers at scan-in pins (3,187 on
the core tree and 936 on the stack tree), one per pin, where a flop's output
runs straight to the next flop's scan input. The rest go to core inputs
(118), pointer synchronizers (12) and other synchronizers (20).

Top, clock tree stage (3,857 buffers) and final (10,943 buffers):

======================================= ===================== =====================
Class                                   Clock tree stage      Final
======================================= ===================== =====================
Scan-in pins, core tree                 606, 632, 606         5,269, 5,571, 5,269
Fabric and other inputs to core         331, 873, 724         355, 1,696, 800
registers
SRAM input pins                         648, 1,198, 689       717, 1,534, 756
Core registers from core logic          162, 462, 336         708, 1,260, 1,049
Core registers from the register block  53, 534, 53           53, 534, 53
Scan-in pins, register block            2, 2, 2               138, 138, 138
Synchronizers                           5, 64, 279            30, 90, 304
Register block registers                13, 27, 22            30, 50, 46
Output ports                            5, 20, 16             5, 20, 16
Other (constants, scan controls, no     8, 45, 539            11, 50, 1,939
register reached)
All                                     1,833, 3,857, 3,062   7,316, 10,943, 9,867
======================================= ===================== =====================

The counts read "chains, buffers, end pins". The top's "Other" row reaches
the partitions' ``scan_en`` pins through the ``scan_en`` buffer tree, which
is why it counts so many pins.

Not checked
-----------

- The classes go by instance names and the flow's naming. A buffer that a
  later repair renamed, or a gate that the repair restructured (``remap*``),
  is counted as repair or logic.
- The hold classes are read from the netlists, not from the timer: a chain
  is placed by the pins it reaches, not by the path that the repair found
  failing. A chain that ends at a gate is credited with every register
  pin within eight gates of it, more than the repair padded, so its end pin
  count is an upper bound.
- The partition's ECO hold margin of 15 ps and the top's ECO shift budgets
  were not varied, so how many of the ECO's buffers a lower margin would
  save was not measured.
