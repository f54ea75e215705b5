Release 1.4
===========

Run release-5: the sign-off command on both levels in a clean clone of the
repository, with ``build/`` a link to a folder outside it, at 8
place-and-route threads, then the project's own checks and ``make
handoff``. The clone's build folder started as a copy of the development
build folder's synthesis and layout results, whose content stamps let every
stage stand that the commit's files leave unchanged (a second ``make
layout-port layout-top`` ran nothing).

- The partition's sign-off (``signoff run --record ... signoff/ssu_port.toml``,
  as ``make signoff-port`` runs it, with ``--record``) ran at commit
  ``775f7fa`` from 00:59 to 01:14 UTC. A first top sign-off of that commit
  was stopped when a trial read one gated flop over the clock slew limit.
- The clone was then brought to commit ``425c354``, whose changes since
  ``775f7fa`` touch the top's flow, the top's bench and scripts only. Its
  ``make layout-port layout-top`` left the partition's final DEF, GDS and
  views byte for byte as signed off, and built the top anew from the clock
  tree stage on (clock gate split limit of 40 ps, and a second routing call
  in the ECO, runs/top-route-5.rst).
- The top's sign-off (``signoff run --record ... signoff/mayfly_ssu.toml``)
  ran at ``425c354`` from 02:59 to 03:29 UTC, the own checks
  (``scripts/run_own_checks.sh``) after it, and ``make handoff-port
  handoff-top`` beside it, then ``make handoff``.

The sign-off runs wrote their figures to ``runs/signoff.csv``, which the
commit after the run holds.

Sign-off
--------

::

  SIGNOFF PASS ssu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  OPEN  electrical   18 of 19 items passed, 194 s
          fail port_buffers: 2632 ports meet logic with no buffer or pad between: rst_stk_n_0, ... [open: tool: ...]
  PASS  slack        66 of 66 items passed, 197 s
  FAIL  clocks       18 of 21 items passed, 1093 s
          fail slew/func_full/TT: 65.804 ps (at most 60), u_response_merge.u_first_stage1.main_beat[196]$_DFFE_PP_/CLK; 1 of 7600 pins over
  FAIL  drc          3 of 4 items passed, 1736 s
          fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ...' at (196.44, 150.99) in mayfly_ssu
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF FAIL mayfly_ssu (not signed off): 26 passed; failed: drc, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition ends in SIGNOFF PASS. The top ends in SIGNOFF FAIL on
two items, each failing on one instance, beside the port buffer item that
the sign-off command can't judge (its ``tool:`` row). The flop
``u_response_merge.u_first_stage1.main_beat[196]`` was placed in the 3.456
um channel between ``u_port2`` and ``u_port3`` at y = 93 um, 50 um below its
clock gate in the strip, and its clock edge reads 65.8 ps at TT against 60.
The split of clock gates by slew on placement estimates (runs/top-route-5.rst)
halves a gate's load but cannot bring such a flop nearer. One V1 corner
spacing fault stands at (196.44, 150.99) um, in the strip above ``u_port3``,
where the routed ECO's second routing call rerouted; the router's own check
reported none. Both are listed in ``signoff/pending``. Every other item
passed, goals and levels among them, and the partition's sign-off of the
same views is the one above.

Before and after
----------------

Release 1.3's figures are release-3's layout (release-4's sign-off and
power-hold-1's splits); release 1.4's are this run's.

=========================================== =============== =============== =============== ===============
Figure                                      ``ssu_port``    ``ssu_port``    ``mayfly_ssu``  ``mayfly_ssu``
                                            1.3             1.4             1.3             1.4
=========================================== =============== =============== =============== ===============
Setup, every mode, SS                       +64.0 ps        +71.8 ps        +15.7 ps        +10.7 ps
Hold, every mode and corner                 +12.3 ps        +7.7 ps         +10.7 ps        +5.1 ps
Power at the workload (sign-off)            15.98 mW        6.97 mW         185.51 mW       109.51 mW
Cell area (sign-off)                        5,931.6 um2     4,483.1 um2     7,123.7 um2     5,854.8 um2
Synthesized cells                           27,178          18,010          26,123          20,125
Placed cells (sign-off ``placed_cells``)    38,763 [1]      22,236          51,728 [1]      39,160
Utilization after placement (check)         62.5%           51.5%           48.5%           44.5%
Utilization routed (floorplan check)        72.1%           54.5%           53.2%           47.2%
Hold buffers                                8,887           2,189           10,943          5,890
Repair buffers                              n/a             n/a             13,326          11,660
Static drop, worst rail                     0.22%           0.19%           1.69%           1.70%
=========================================== =============== =============== =============== ===============

[1] Cells of type ``CORE`` on release-3's final databases (power-hold-1).
Repair buffers are the ``rebuffer``, ``max_length`` and ``load_slew`` cells.

The whole block placed 217,048 cells by the sign-off's ``placed_cells``
(eight times 22,236 and the top's 39,160), against the specification's estimate of about 202,000 and
release 1.2's 361,832 cells of type ``CORE`` (power-hold-1). The two counts
are not taken the same way, so the comparison with release 1.2 is
approximate.

Power by class
~~~~~~~~~~~~~~

``scripts/power_split.py`` on each sign-off's ``power/instances.tsv``
(``func_full``, typical corner, the workload's activity). The clock network
now counts synthesis's clock gates.

======================== ============ ============ ============ ============
Class (mW)               ``ssu_port`` ``ssu_port`` Top's own    Top's own
                         1.3          1.4          1.3          1.4
======================== ============ ============ ============ ============
Clock network            4.313        2.423        4.725        5.877
Registers                10.125       3.431        11.208       9.775
Hold and delay buffers   0.516        0.098        2.080        0.626
Other logic              0.976        1.016        15.066       12.997
SRAMs                    n/a          n/a          13.467       13.982
Leakage, all classes     0.053        0.044        0.589        0.581
Total                    15.984       6.969        47.135       43.257
======================== ============ ============ ============ ============

The leakage row of release 1.4 is counted inside each class as well, and
the SRAM row holds their leakage. The block's 109.51 mW is the top's own
43.26 mW, the 10.5 mW that the sign-off adds to the SRAMs, and eight times
the partition's 6.969 mW.
Each partition's registers lost most of their power to the clock gates: 440
gates before 6,639 of its 8,152 flops, split to 466 by location in layout.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_chains.py`` on each final DEF; the counts read "chains,
buffers, end pins".

======================================= ===================== =====================
Partition class                         1.3 final             1.4 final
======================================= ===================== =====================
Stack inputs to stack registers         137, 2,157, 137       178, 980, 175
Stack registers from core and stack     193, 1,038, 193       195, 419, 193
Scan-in pins, core tree                 3,763, 3,776, 3,763   155, 168, 155
Scan-in pins, stack tree                1,045, 1,045, 1,045   90, 90, 90
Core inputs to core registers           324, 614, 324         228, 232, 228
Core registers from core                n/a                   129, 137, 186
FIFO pointer synchronizers              24, 108, 24           12, 40, 12
Other                                   47, 149, 575          45, 123, 383
All                                     5,533, 8,887, 5,624   1,032, 2,189, 1,157
======================================= ===================== =====================

======================================= ===================== =====================
Top class                               1.3 final             1.4 final
======================================= ===================== =====================
Scan-in pins, core tree                 5,269, 5,571, 5,269   356, 442, 356
Inputs (fabric and partitions) to core  355, 1,696, 800       361, 2,046, 776
registers
SRAM input pins                         717, 1,534, 756       654, 1,082, 892
Core registers from core logic          708, 1,260, 1,049     1,065, 1,764, 1,105
Other                                   267, 882, 2,496       206, 556, 3,157
All                                     7,316, 10,943, 9,867  2,642, 5,890, 6,153
======================================= ===================== =====================

The scan-in pins, which took most of release 1.3's buffers, now take few:
the chains are stitched again by leaf after the tree, and hold is repaired
with the library's hold cells at 6 ps. The top's inputs from the partitions
and the fabric and its register to register paths keep most of the rest.

Goals
-----

Both levels' sign-off goals passed: partition power 6.97 mW (at most
10.0) and cell area 4,483.1 um2 (at most 5,000), block power 109.51 mW (at
most 130) and top cell area 5,854.8 um2 (at most 6,000). The project's own
bounds: the partition's placed utilization 51.54% (at most 60.0%) and hold
buffers 2,189 (at most 3,000) are met; the top's 5,890 hold buffers (at most
4,000) and 11,660 repair buffers (at most 6,000) are missed, and are in
``signoff/pending`` with their causes (runs/top-route-5.rst).

Own checks
----------

``scripts/run_own_checks.sh`` in the clone at ``425c354``, after the top's
sign-off (03:30 to 03:51 UTC), with four flat timer sessions at a time. It
ended with ``own checks: failed: scan-shift-top port-buffers-top flat-timing
clk-core-skew buffer-count``. Two of those five were the checks' own
faults on hold buffers, which hold repair now puts where only ``BUF`` cells
stood before: ``make scan-shift`` stopped because three HB3xp67 stood
between ``u_port0``'s ``scan_out[1]`` and its port, and ``make
port-buffers-top`` refused 260 fabric input port buffers that hold repair
had sized down to HB1xp67 (which the sign-off's own port buffer item
passed). Both checks now count the hold buffers (commits ``d09acd5`` and
``e492c12`` after ``425c354``), and were run again in the clone at that
commit on the same layout: ``SCAN SHIFT PASS`` (21 chains, 7,348 shift
cycles) and ``PORT BUFFERS PASS`` (788 port nets meet a buffer, 2,632 only
``ssu_port`` pins, 0 other logic). The other three failures are the
design's, and stand in ``signoff/pending``.

============================= ================== ============================================== =========
Check                         Layout             Figure                                         Result
============================= ================== ============================================== =========
clock-tree-port               partition          stack tree skew and insertion                  pass
scan-shift                    partition          both chains shifted                            pass
scan-shift                    top                21 chains, 7,348 shift cycles (run again)      pass
xprop-top                     top                every output known or listed, after each       pass
                                                 reset alone and from an unknown start
rate-switch, untimed          partition netlist  every request answered                         pass
rate-switch-timed, SS and FF  partition          every request answered; shortest phase 625 ps  pass
port-buffers-top              top                2,632 port nets through the partition's        pass
                                                 sign-off (run again)
gated-shift                   small gated block  gated flops clocked in shift                   pass
flat-timing                   top                setup +17.1 ps, hold +7.4 ps functional;       fail
                                                 scan_shift hold +20.0 ps SS, -9.6 ps FF
clk-core-skew                 top                145.9 ps at SS, 102.0 ps at FF; insertion      fail
                                                 483.0 ps
stack-skew                    top                65.0 ps skew, 294.8 ps insertion at SS         pass
combined-ir                   both levels        1.61% VDD, 1.89% VSS                           pass
remap-cycle                   top                +969.2 ps at u_hold_check.first_open_copy[9]   pass
buffer-count                  both levels        partition 2,189 hold; top 5,890 hold and       fail
                                                 11,660 repair
latency                       RTL                8 cycles or less                               pass
reset-crossings               RTL of both levels no crossing of a reset into another domain     pass
retire-six                    RTL                six walks                                      pass
refusal-last                  RTL                seven walks, reason 3                          pass
============================= ================== ============================================== =========

The flat shift hold miss lies inside ``u_port2``, from a gated write-data
FIFO word on the core tree (clock at 405.9 ps) to ``u_stack.data_q[14]`` on
the stack tree (clock at 542.8 ps): the top's scan balance puts eleven
delay buffers on ``u_port2``'s scan branch, and the partition's 20 ps shift
margin does not cover the difference. The ``clk_core`` skew is between the
top's gated flops of the response merge stages (earliest at 206.9 ps) and
the partitions' flops: the top's tree balances its clock gates as leaves,
without the partitions' insertion behind them.

Hand-off
--------

``make handoff-port handoff-top`` built the twelve views of each level
beside the top's sign-off (03:00 to 03:11 UTC, 157,543,678 and 586,607,284
bytes), and ``make handoff`` then compared each mode's standalone SDC with
the committed one (all six passed) and wrote the clock reports from the
release's sign-off folders (03:30 to 03:39 UTC, exit status 0)::

  sdc compare mayfly_ssu func_full: passed, 69 group slacks equal, 4 readings without a warning
  CLOCK REPORTS HANDED OFF (6 reports, 2 over a limit) in build/handoff/mayfly_ssu/clock_reports

Two clock reports are over a limit, which is the ``clk_core`` skew above.

What failed or went unchecked
-----------------------------

- The top's hold and repair buffer bounds and its utilization are missed
  and listed in ``signoff/pending`` with their causes.
- The partition's sign-off ran at ``775f7fa``, before the last changes to
  the top's flow, bench and scripts; its layout is byte for byte the one of
  ``425c354``, and its bench (``tb/port/``) and sources are the same in
  both.
- The top's merge stage fences and broadcast buffer trees of the plan were
  not built; the trial with fences failed global routing
  (runs/top-route-5.rst).
