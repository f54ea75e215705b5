Mayfly-SSU integration guide
============================

Mayfly-SSU is the stack-steering slice between one fabric column and its
eight HBM3 stacks. You place it as one hard block, ``mayfly_ssu``, in the
ASAP7 kit. It holds eight copies of the hardened port partition ``ssu_port``
(``u_port0`` to ``u_port7``), four SRAMs and the top's own logic. This guide
gives what you need to place, power, clock, constrain and test the block.
Ports and their protocols are specified in the Mayfly-SSU interface, and the
sizes and margins are derived in the Mayfly-SSU design plan.

The hand-off is release 1.5 (run release-6), a new layout of both levels in
release 1.2's outline. Every layout figure in this guide (pin positions,
power, the grid's drop, clock skew and insertion, flat timing and the scan
chains) is release-6's, read from that run's final layouts, sign-off
reports, own checks and hand-off clock reports, and each names the run.

Outline and abutment
--------------------

The block is an L inside a bounding box of 488.160 x 266.760 um. The notch
at the northeast, 418.176 x 103.680 um, is left for the column router, which
abuts the block along the notch's west and south edges. The outline's
corners, from the southwest corner of the box (release-6):

================= ===================== ==========================================
Corner            Position (um)         Note
================= ===================== ==========================================
Southwest         (0, 0)
Southeast         (488.160, 0)
East              (488.160, 163.080)    south edge of the notch
Inner corner      (69.984, 163.080)     ``clk_core`` and ``rst_core_n`` enter here
North             (69.984, 266.760)     west edge of the notch
Northwest         (0, 266.760)
================= ===================== ==========================================

The south leg, 488.160 x 163.080 um, holds the eight partitions from west to
east in stack order, each 57.456 x 143.100 um, under a strip of the top's
logic. The northwest leg, 69.984 x 103.680 um, holds the SRAMs and the
fabric-side logic. The block routes signals on M2 to M7 and its power grid
on M8 and M9 over the whole outline (release-6), so keep your own wires out
of the outline on every layer.

Each pin on a notch edge sits on a track of its layer and stands 0.096 um
back from the edge, because the router takes the notch for an obstruction.
Reach the pin from the column router across that gap on the pin's own layer.

Pins
----

Pin positions are those of the release-6 layout.

=================== ============================================ ======== ============================================
Edge                Pins                                         Layers   Position
=================== ============================================ ======== ============================================
South               ``stkN_*`` (2,688), ``clk_stk_full_N`` and   M3, M5   y = 0, x = 3.8 to 482.8 um, each port's
                    ``clk_stk_red_N`` (16), ``rst_stk_n_N`` (8)           group under its own partition with its two
                                                                          clock pins (M5) in the middle and the reset
                                                                          on M3
Notch west          ``fab_req_*`` (346)                          M4, M6   x = 69.792 um, y = 165.1 to 264.5 um
Notch south         ``fab_rsp_*`` (272)                          M5, M7   y = 162.888 um, x = 72.0 to 189.5 um
Inner corner        ``clk_core`` on the notch's south edge,      M5, M4   ``clk_core`` at x = 71.004 um,
                    ``rst_core_n`` on its west edge                       ``rst_core_n`` at y = 164.076 um
West                ``reg_*``, ``clk_reg``, ``rst_reg_n``,       M4, M6   x = 0, y = 133.3 to 173.9 um
                    ``clk_scan``, ``scan_en``, ``test_mode``,
                    ``scan_in[20:0]``, ``scan_out[20:0]`` (130)
Over the outline    ``VDD``, ``VSS``                             M9       on the M9 straps, fed as under Power
=================== ============================================ ======== ============================================

The stack pins run straight to the partition pins above them, with no
buffer in the top, because the stack budgets are referenced to the clock at
the block pin. Each partition buffers its pins inside.

Power
-----

The block has one supply, ``VDD`` at 0.7 V, and ground ``VSS``. Feed each
rail on M9 from points about 50 um apart, as under a bump array. The block
draws 109.86 mW in the sign-off power check at 0.7 V (release-6), which is
157 mA on each rail. Of this, the eight partitions draw 55.65 mW, the four
SRAMs 24.48 mW (13.98 mW from their views and 10.5 mW that the sign-off adds)
and the top's other cells 29.73 mW, of which its clock network and clock
gates take 6.24 mW (release-6).

The static drop limit is 3% of the supply (21 mV) on each rail. It is shared
as 1.0% inside a partition and 2.0% in the top's grid, because the two drops
add. Each partition's own drop is 0.30% on ``VDD`` and 0.29% on ``VSS``
(release-6).

Each rail's bumps stand 50 um apart in x and y, the two rails 25 um apart
in y, starting at x = 10 um and y = 8 um (``VDD``) or 33 um (``VSS``). Each
bump's pad is 16 um wide and ties the M9 straps of its rail under it; the
sign-off configuration lists the feed points, which the top's drop stage
writes and checks. The grid's sizes are derived in the plan's power section.

================================================= ================== =================
Top grid (release-6)                              ``VDD``            ``VSS``
================================================= ================== =================
Bumps, feed points on M9                          36, 102            34, 91
M8 and M9 straps, width and pitch                 1.6 um, 5.4 um     1.6 um, 5.4 um
M6 and M7 straps over each partition              0.288 um, 2.7 um   and 5.4 um
Worst static drop in the top's grid (limit 2.0%)  1.35%              1.63%
Place of the worst drop                           top's strip above  header SRAM of
                                                  ``u_port2``        ``u_hold_buffer``
                                                  (167.2, 146.1 um)  (45.2, 223.3 um)
Both levels added (limit 3.0%)                    1.65%              1.92%
================================================= ================== =================

The sign-off feeds each partition's current into its M5 supply straps at the
partition's middle row; the top's M6 and M7 straps over the partitions are
sized for that (the plan's power section).

Clocks
------

================== ========== ======================= ============================== ================================
Clock              Period     Source                  Drives                         Modes
================== ========== ======================= ============================== ================================
``clk_core``       1.000 ns   fabric PLL              top and the core side of       ``func_full``, ``func_reduced``
                                                      every partition
``clk_stk_full_N`` 1.250 ns   stack controller N      stack side of port N through   ``func_full``
                                                      its rate mux
``clk_stk_red_N``  1.6667 ns  stack controller N      stack side of port N through   ``func_reduced``
                                                      its rate mux
``clk_reg``        5.000 ns   board management        register block                 ``func_full``, ``func_reduced``
``clk_scan``       10.000 ns  tester                  every tree, through the test   ``scan_shift``
                                                      clock muxes
================== ========== ======================= ============================== ================================

Treat every clock as asynchronous to every other. The two clocks of stack N
come from the same controller, and only the one that ``stkN_rate`` selects
runs port N's stack side. Outside test mode the other may stop, but both must
run while ``rst_stk_n_N`` is low, and from a ``RATE_SEL`` write that changes
port N until ``RATE_STATUS`` shows the change done. In test mode only the rate
mux's enable synchronizers stay on them.

Insertion below is the latest arrival at a register or SRAM clock pin, from
the block's clock pin, with the 5% late derate. Skew is that less the
earliest arrival with the 5% early derate, over every sink of the tree. Mean
is the average, over the sinks, of the arrival midway between early and
late. All figures are in ps at the slow (SS) and fast (FF) corners, from
the hand-off's clock reports of release-6, timed flat on both routed levels
with their extracted wires.

================ ================================ ========== ========= ===== ========= ===== =============== =========
Mode             Clock and sinks                  Pins       Insertion Skew  Insertion Skew  Limits:         Result
                                                             SS        SS    FF        FF    skew, insertion
================ ================================ ========== ========= ===== ========= ===== =============== =========
``func_full``    ``clk_core`` over the top, the   62,146     562.3     122.0 362.9     81.9  100, 600        skew over
                 SRAMs and the core side of                                                                  at SS
                 every partition
``func_full``    ``clk_stk_full_N``, stack tree   1,308 each 297.5     68.5  177.4     40.3  80, 350         pass
                 of port N, worst of the eight
``func_full``    ``clk_reg``, register block      178        148.0     23.0  85.7      14.0  none            reported
``func_reduced`` ``clk_core``                     62,146     562.3     122.0 362.9     81.9  100, 600        skew over
                                                                                                             at SS
``func_reduced`` ``clk_stk_red_N``, worst of      1,308 each 301.7     67.5  180.0     39.5  80, 350         pass
                 the eight
``func_reduced`` ``clk_reg``                      178        148.0     23.0  85.7      14.0  none            reported
``scan_shift``   ``clk_scan``, every tree         72,788     1,077.0   337.2 665.8     222.4 100             reported,
                                                                                                             over
================ ================================ ========== ========= ===== ========= ===== =============== =========

The eight stack trees differ by less than 1 ps, because each partition's
stack clock pins sit right above the block's own. The stack figures run from
the block's stack clock pin through the top's wire, the partition pin and
the rate and test muxes.

Stack budgets count from the stack clock's edge at the block pin, so you
need not balance the stack clocks against anything inside. Fabric and
register budgets count from the mean arrival at the top's own registers,
about 501 ps at SS and 317 ps at FF for ``clk_core``, and 136 ps and 79 ps
for ``clk_reg`` (release-6, hand-off clock reports). Deliver ``clk_core`` to
the column router's flops about that much later than to the ``clk_core``
pin, and ``clk_reg`` likewise, or take the difference from the budgets
below.

In ``scan_shift`` every tree runs on ``clk_scan`` (release-6, hand-off
clock report):

=========================== ============ ============= ============= ================= ============= ============= =============
Tree                        Pins         SS earliest   SS mean       SS latest         FF earliest   FF mean       FF latest
=========================== ============ ============= ============= ================= ============= ============= =============
Top core logic              7,422        804.9         881.6         966.1             510.9         561.4         622.1
Register block              178          739.8         796.8         854.2             443.4         476.5         509.8
SRAMs                       4            807.5         864.6         922.4             514.5         550.6         587.2
Core side of a partition    6,840 each   798.6 - 807.9 866.7 - 876.5 936.3 - 946.6     513.8 - 519.5 558.0 - 564.0 604.1 - 610.4
Stack side of a partition   1,308 each   899.1 - 920.7 975.1 - 998.3 1,052.2 - 1,077.0 552.5 - 569.3 598.2 - 616.8 645.5 - 665.8
=========================== ============ ============= ============= ================= ============= ============= =============

A range gives the lowest and highest figure of the eight partitions.

The register tree gets ``clk_scan`` about 85 ps earlier than the top's core
tree at both corners, mean to mean, and each partition's stack tree gets it
39 to 127 ps later than that partition's core tree. The scan clock branch
in front of each partition sets that delay, to keep hold at both corners on
the crossings between the partition's two trees.

Shift setup and hold pass at the top's sign-off (release-6). Flat timing of
both levels (release-6, flat timing check) passes every functional session
and misses shift hold inside ``u_port6``, by 2.2 ps at SS (``u_wr_fifo`` on
the core tree to ``u_stack``) and by 1.9 ps at FF (``u_rd_fifo`` on the
stack tree to its Gray code synchronizer on the core tree).

Resets
------

Every reset is active low. You may assert it at any time, and it acts at
once. Each domain synchronizes its own reset and leaves reset on the second
edge of its clock after the pin rises, so you need not time the release. The
raw reset also holds the domain's valid and ready outputs low from the
instant it is asserted.

=================== =================== ================================================= ================================
Reset               Domain              Release                                           Hold it low for at least
=================== =================== ================================================= ================================
``rst_core_n``      ``clk_core``        second ``clk_core`` edge, and ``fab_req_ready``    16 ``clk_core`` cycles
                                        rises after the table fill, 284 to 289
                                        ``clk_core`` edges after the pin rises, with
                                        ``clk_reg`` at 5 ns
``rst_stk_n_N``     stack side of       second edge of the stack clock that runs, which   16 ``clk_core`` cycles and 4
                    port N              the core side sees about 3 core cycles later      edges of the running stack
                                                                                          clock, with both stack clocks
                                                                                          of port N running
``rst_reg_n``       ``clk_reg``         second ``clk_reg`` edge                           16 ``clk_core`` cycles
=================== =================== ================================================= ================================

A core reset alone takes 288 or 289 of those edges, and power-on takes
284 to 288. The other release times and the hold times are those of the
Mayfly-SSU interface, section Resets.

At power-on, assert ``rst_core_n`` and ``rst_reg_n`` together. The slice then
starts with no stack retired. Each of the two domains reloads the retirement
from the other after its own reset, so to keep it, either reset must be
asserted at least 20 ``clk_reg`` cycles (100 ns) after the other has risen.
Resets that overlap or come closer can leave the slice with no stack retired,
as at power-on. After ``rst_stk_n_N`` port N runs at full rate.
The effects of a reset of one domain alone are listed in the Mayfly-SSU
interface, section Resets.

Inside the block each raw reset reaches its loads within one period of the
fastest clock that it reaches: 1,000 ps for ``rst_core_n`` and ``rst_stk_n_N``,
5,000 ps for ``rst_reg_n``, and one stack period from ``rst_stk_n_N`` to the
stack outputs that it gates. These bounds are met in release-6's sign-off
at every corner and ask nothing of you.

Port budgets
------------

The budgets below are the time that your side may take, outside the block,
within one period of the named clock. For an input it runs from the
reference edge to the block pin, and for an output from the block pin to the
setup of your capturing flop. Every input may change right at the reference
edge, and every output holds until after it (minimum delays of 0). Release-6
was signed off with these budgets at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV, setup uncertainty of 3% of the period and hold uncertainty of
10 ps.

=============== ========================== ============================== ============================== ========================
Interface       Pins                       ``func_full``                  ``func_reduced``               ``scan_shift``
=============== ========================== ============================== ============================== ========================
Fabric          ``fab_req_*``,             350 ps of 1,000, from the      as ``func_full``               4,000 ps of 10,000, from
                ``fab_rsp_*``              mean ``clk_core`` arrival                                     the mean ``clk_scan``
                                                                                                         arrival
Register port   ``reg_*``                  2,500 ps of 5,000, from the    as ``func_full``               as the fabric
                                           mean ``clk_reg`` arrival
Stack port N    ``stkN_*``                 690 ps of 1,250, from          915 ps of 1,666.7, from        as the fabric
                                           ``clk_stk_full_N`` at the pin  ``clk_stk_red_N`` at the pin
Scan data       ``scan_in``, ``scan_out``  ``scan_in`` held low, and      as ``func_full``               as the fabric
                                           ``scan_out`` carries no
                                           functional data
Scan controls   ``scan_en``, ``test_mode`` held low                       held low                       held high
Clocks          ``clk_core``, ``clk_reg``  running                        running                        held low
Resets          ``rst_*``                  see Resets                     see Resets                     held high
=============== ========================== ============================== ============================== ========================

The mode constraints hold ``scan_en`` and ``test_mode`` static. The
layout's own constraints give both the scan data's budget of 4,000 ps
against ``clk_scan``. Change ``test_mode`` only while every clock is stopped
low, because the test clock muxes are not glitch-free.

Test mode and scan chains
-------------------------

With ``test_mode`` high, every clock tree of the block takes ``clk_scan``
through its test clock mux, and every reset synchronizer is held released.
With ``scan_en`` high as well, the registers shift along 21 chains, each
with its own ``scan_in`` and ``scan_out`` bit. The chains never cross a clock
tree, so no lockup latch is needed, and the rate mux's synchronizers are left
out. ASAP7's scan flop has only an inverted output, so each chain inverts at
every stage, and a chain of an odd number of flops delivers its data
inverted. The order of taking the block into test mode and out of it is
given in the Mayfly-SSU interface, section Scan and test.

================================= ======================= =============== ================ =================
Chain (``scan_in``/``scan_out``)  Logic                   Tree            Flops a chain    Output inverted
================================= ======================= =============== ================ =================
``2N`` (N = 0 to 7)               core side of port N     ``clk_core``    6,836            no
``2N+1`` (N = 0 to 7)             stack side of port N    stack tree      1,304            no
``16`` to ``19``                  top's core logic        ``clk_core``    1,853            yes
``20``                            register block          ``clk_reg``     134              no
================================= ======================= =============== ================ =================

Chain lengths are those of the scan stitch reports of both levels
(release-6). A full load takes 6,836 ``clk_scan`` cycles, 68.4 us at 10 ns.
The shift simulation of the routed top passed on all 21 chains with 7,348
shift cycles (release-6).

Views
-----

``make handoff`` writes the views of both levels, the top into
``build/handoff/mayfly_ssu`` and the partition into ``build/handoff/ssu_port``,
and the per-mode clock skew and insertion reports into
``build/handoff/mayfly_ssu/clock_reports`` (run ``make signoff`` first: the
reports are timed flat on the sign-off folders, which must have signed off
the layout handed off). The Clocks section gives their figures for
release-6.
Corners are slow, typical and fast, and modes are ``func_full``,
``func_reduced`` and ``scan_shift``.

========================= ====================================== ======================================
View                      Top                                    Partition
========================= ====================================== ======================================
Merged GDS                ``mayfly_ssu.gds``, with the           ``ssu_port.gds``
                          partitions and SRAMs merged in
LEF                       ``mayfly_ssu.lef``                     ``ssu_port.lef``
Liberty, one a corner     ``mayfly_ssu_CORNER.lib``              ``ssu_port_CORNER.lib``
Routed netlist            ``mayfly_ssu.v``                       ``ssu_port.v``
SPEF, one a corner        ``mayfly_ssu_CORNER.spef``             ``ssu_port_CORNER.spef``
SDC, one a mode           ``mayfly_ssu_MODE.sdc``                ``ssu_port_MODE.sdc``
========================= ====================================== ======================================

You need the partition's views only to time or check the top with its
partitions as blocks. The top's views stand for the whole block.

Revision 2
----------

Revision 2 of the block reports the reason of the last refused ``RETIRE``
write in ``WALK_STATUS[4:3]`` and reads ``ID`` as ``0x4D53_0002``, as the
Mayfly-SSU interface gives in its sections Registers and Resets. Release 1.5
is built from revision 2's sources, so the hand-off already holds it.

Release 1.3 gave revision 2 as a functional ECO of release 1.2's routed top,
``mayfly_ssu_eco``. Its views are not part of the hand-off, and ``make
handoff`` no longer writes them. You rebuild them at tag ``v1.3`` with
``make layout-eco``, ``make signoff-eco`` and ``make handoff-eco``, which
write them into ``build/handoff/mayfly_ssu_eco``. The views are named
``mayfly_ssu_eco`` and hold the cell ``mayfly_ssu``, so you can swap them
for release 1.2's without touching the instance. The ECO'd top keeps
release 1.2's outline, pins, power grid, partitions and SRAMs, and every
cell of release 1.2 stays where it was (frozen check, release-4). Its
partition is release 1.2's, unchanged, so take that partition's views with
it.

================================= ===========================================================
What changed                      Revision 2 against release 1.2
================================= ===========================================================
Registers                         ``WALK_STATUS[4:3]`` added, ``ID`` reads ``0x4D53_0002``
Cells                             43 gates and 2 scan flops added in the register block,
                                  18 gates removed, 1 threshold swap of the same footprint
Register chain (``scan_in[20]``)  149 flops, output inverted (147 before)
Setup and hold at sign-off        +15.7 ps and +10.7 ps (scan shift, FF), as release 1.2
Power at the workload             185.51 mW, as release 1.2
Views                             ``mayfly_ssu_eco.gds``, ``.lef``, ``.v``, and Liberty and
                                  SPEF of each corner and an SDC of each mode, as for the top
================================= ===========================================================

On the ECO'd top a full scan load still takes 6,830 ``clk_scan`` cycles,
since release 1.2's partition core chains stay the longest. The figures in
the other sections of this guide are release 1.5's and do not describe the
ECO'd top. Its clocks were timed by its sign-off and by flat timing of both
levels, and not reported apart.

Not signed off
--------------

In release 1.5 (release-6) the partition ends in SIGNOFF PASS and the top in
SIGNOFF OPEN: every item that the sign-off command can judge passes, and it
can't judge the port buffers of the stack pins. Two requirement targets that
the project's own checks measure are missed on release-6, so the block is
not signed off.

==================================== ===================================================================
Item                                 State in release 1.5
==================================== ===================================================================
Port buffers of the stack pins       not judged by sign-off, because the stack pins run straight to the
                                     partitions (a ``tool:`` row); ``make port-buffers-top`` passes
Shift hold, flat timing              -2.2 ps at SS and -1.9 ps at FF, inside ``u_port6`` (see Clocks)
``clk_core`` skew across both levels 122.0 ps at SS against 100 (see Clocks)
==================================== ===================================================================
