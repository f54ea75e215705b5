Partition routed and signed off
===============================

Runs: ``make layout-port`` (floorplan to GDS, then the LEF and the Liberty
view of each corner, one corner to a session) at commit ``bde3cfc``, 8
threads, and ``signoff run signoff/ssu_port.toml`` on the result, whole,
with ``--record`` once and then again to compare. The second run ended::

    PASS  slack        51 of 51 items passed
    PASS  clocks       21 of 21 items passed
    PASS  crossings    12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ssu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Path to the result
------------------

The first whole run of the routed partition in this series failed on its
own terms in five places. Each was mended at its cause:

===================================================== ==================================================
Sign-off item                                         Fix
===================================================== ==================================================
hold at FF, 12 endpoints, -15 ps at ``stk_wr_ready``  hold margin of 30 ps in repair, and an ECO that
                                                      repairs until hold keeps 35 ps in the flow
electrical ``port_buffers``, 12 core-side ports bare  port buffers placed after the scan stitch, the
                                                      wire from each port to its buffer held
crossings, two unlisted and two entries matching none taken toggle and released stack reset listed as
                                                      synchronizers, the two stale entries removed
sdc ``output_delay``, scan outputs without budgets    each scan output gets its chain side's budget
gatesim, an assertion at the first edge               resets asserted by an edge, so that a random
                                                      start is reset before the first clock edge
mutants, 83.3% against 85%                            five mutants caught by a sharper bench (bench-2)
===================================================== ==================================================

The flow's own report after the ECO read setup +34.8 ps and hold +23.7 ps,
against +49.8 ps and +1.9 ps at sign-off. Hold at sign-off is lower than in
the flow by up to 30 ps on scan inputs, which is why the ECO keeps a margin.

Figures
-------

========================================= ==================================================
Item                                      Result
========================================= ==================================================
Setup, worst mode and corner              +49.8 ps, func_full SS, ``stk_wr_strb[14]`` output
Hold, worst mode and corner               +1.9 ps, scan_shift FF; +6.7 ps in func_reduced FF
Port skew                                 3.2 ps on ``clk_core``, 2.3 ps on the stack clock
Clock slew                                28.1 ps at TT (limit 60)
Stack tree, flow report, slow corner      skew 47 to 55 ps, insertion 231 to 308 ps with the
                                          mux, at both rates
Static drop                               0.27% on VDD, 0.26% on VSS (limit 1%)
DRC                                       0 faults judged; 14,398 markers in rules that stock
                                          blocks break too
Coverage                                  99.3% of lines, 99.0% of branches
Mutants                                   93.3% of every kind, 95% of control
Power, workload at TT                     16.6 mW
Cells                                     27,428 after synthesis, 7,078 um2 placed and routed
========================================= ==================================================

Not run here: the partition's own skew and insertion script (the figures
above are the flow's clock report) and the scan shift simulation.
