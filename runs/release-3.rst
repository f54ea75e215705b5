Release 1.2
===========

Run release-3: ``make signoff`` and then ``make handoff`` in a clean clone of
commit ``01c59ad`` (the clock ECO's threshold swaps and slew splits, and
u_port2 and u_port6 with one scan branch buffer fewer), with ``build/`` a
link to an empty folder, at 8 place-and-route threads. ``make signoff``
started at 22:08 UTC and ended at 23:25 with exit status 0; ``make handoff``
ran after it and ended with exit status 0. The top's routed DEF came out byte for byte as in the work
tree's last trial below, which was built from the same stage scripts before
a comment in the top's settings was reworded.

The partition ends in SIGNOFF PASS. The top ends in SIGNOFF OPEN on the one
item that the sign-off command can't judge, the port buffers of the stack
pins (a ``tool:`` row in ``signoff/pending``), and every other item passes,
levels and record among them. Every one of the project's own checks passes.
The tag ``v1.2`` marks the commit whose README gives these figures.

Sign-off
--------

::

  SIGNOFF PASS ssu_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  OPEN  electrical   18 of 19 items passed, 219 s
          fail port_buffers: 2696 ports meet logic with no buffer or pad between: rst_stk_n_0, ... [open: tool: ...]
  PASS  slack        66 of 66 items passed, 226 s
  PASS  drc          3 of 3 items passed, 1758 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN mayfly_ssu (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had no limits to compare in the clean clone.

===================================== =============== =====================
Figure                                ``ssu_port``    ``mayfly_ssu``
===================================== =============== =====================
Setup, every mode, SS                 +64.0 ps        +15.7 ps (-0.015 ps
                                                      in top-signoff-5)
Hold, every mode and corner           +12.3 ps        +10.7 ps
                                      (func, FF)      (``scan_shift``, FF)
Static drop, worst rail               0.22%           1.65% VDD,
                                                      1.69% VSS
Power at the workload                 15.98 mW        185.51 mW
Cell area                             5,931.6 um2     7,123.7 um2
Lines and branches covered            99.3%, 99.0%    99.5%, 98.7%
Mutants caught (control mutants)      93.3% (95%)     93.3% (95%)
===================================== =============== =====================

The top's worst setup end is now ``u_dispatch.core_req_be[11]`` to
``u_port7/core_req_be[11]`` in both functional modes; the end that missed
in top-signoff-5 (``u_port7/rate_busy`` to ``rate_busy[7]``) is no longer
the worst.

Own checks
----------

============================= ============================================== =========
Check                         Figure                                         Result
============================= ============================================== =========
clock-tree-port               stack tree skew and insertion                  pass
scan-shift, partition and top every chain flushed                            pass
xprop-top                     control outputs known after reset              pass
rate-switch, untimed          979 of 979 answered, shortest phase 625 ps     pass
rate-switch-timed, SS         999 of 999 answered; shortest 625 ps           pass
rate-switch-timed, FF         998 of 998 answered; shortest 625 ps           pass
port-buffers-top              2,696 port nets through the partition's        pass
                              sign-off
flat-timing                   setup +17.7 ps, hold +12.5 ps functional;      pass
                              scan_shift hold +32.4 ps SS, +12.2 ps FF
clk-core-skew                 88.1 ps at SS, 73.5 ps at FF; insertion        pass
                              455.0 ps
stack-skew                    60.2 ps, 292.0 ps at SS                        pass
combined-ir                   1.83% VDD, 1.91% VSS                           pass
remap-cycle                   +969.2 ps at u_hold_check.go_copy[8]           pass
latency                       8 cycles or less                               pass
============================= ============================================== =========

``make flat-timing``::

  Mode          Corner   Setup ps  Hold ps  Unannotated  Minutes  Result
  func_full     slow         17.7     32.4          163      4.7  pass
  func_full     fast        264.0     12.5          163      4.8  pass
  func_reduced  slow         17.7     32.4          163      4.7  pass
  func_reduced  fast        301.7     12.5          163      4.8  pass
  scan_shift    slow       1081.0     32.4          163      5.1  pass
  scan_shift    fast       1145.1     12.2          163      5.2  pass

Trials before the release
-------------------------

In the work tree, on the same partition (its whole run there also ended
in SIGNOFF PASS, 27 passed with the lock), each trial a top layout from the
floorplan or from the clock ECO stage, judged by ``signoff run --only
slack,electrical`` into a folder of its own:

================================== ========= ============= =====================================
Clock ECO ending                   Setup SS  Slew faults   Outcome
================================== ========= ============= =====================================
top-signoff-5: setup repair at 0   -0.015 ps none          the miss to mend
Setup repair at 5 ps, and a second +15.6 ps  2 (362 ps,    sign-off's electrical failed
sized repair after its routes                323 ps at a
                                             320 ps limit)
repair_design before the second    not read  n/a           7,393 buffers for 5,356 long wires
repair                                                     and 271 slew faults of the
                                                           estimates; detailed routing 150,000
                                                           violations, extraction refused
Slew splits and a sized repair,    not read  1 in the      flow: -9.6 ps after the second
two rounds                                   flow          round's routes
Setup repair at 0, slew splits,    +15.7 ps  none          this release
threshold swaps to 5 ps
================================== ========= ============= =====================================

The slew faults sat at the ends of long nets on low layers (51 to 122 um)
whose drivers' own output slew was about 112 ps, so the wire's resistance
made them. In the release's layout the first routes of the clock ECO left
six such pins and -26.7 ps in the flow's own extraction; one buffer
halfway along each net cleared them, and 56 threshold swaps of the same
footprint took the flow's setup to +5.7 ps with no wire moved.

``make scan-windows`` at FF on the last trial's layout, which the release
reproduced (ps):

======== ============== ============== ====== =======
Copy     Stack to core  Core to stack  Window Centre
======== ============== ============== ====== =======
u_port0  23.6           34.8           58.5   5.6
u_port1  30.4           29.1           59.5   -0.6
u_port2  29.2           28.1           57.3   -0.5
u_port3  17.3           25.0           42.3   3.9
u_port4  16.3           27.4           43.7   5.6
u_port5  24.1           15.3           39.4   -4.4
u_port6  21.0           17.2           38.2   -1.9
u_port7  24.3           12.2           36.5   -6.0
======== ============== ============== ====== =======

u_port2 and u_port6, 14.9 and 15.6 ps off centre in top-signoff-5, now lie
within 2 ps of it, and the flat shift hold at FF rose from +2.7 to +12.2 ps.

Hand-off
--------

``make handoff`` built the twelve views of each level (876 MB in all with
the work folder), compared each mode's standalone SDC with the committed
one (all six passed), and ran the clock reports on the release's sign-off
folders. Its summary (``build/handoff/mayfly_ssu/clock_reports/summary.txt``)::

  stack_trees              written      STACK SKEW PASS
  clk_core_func_full       written      CLK CORE SKEW PASS
  clk_core_func_reduced    written      CLK CORE SKEW PASS
  clk_core_levels          written      CLK CORE REPORT WRITTEN
  clk_reg_levels           written      CLK REG REPORT WRITTEN
  clk_scan_scan_shift      written      SCAN CLOCK REPORT WRITTEN (skew not judged)

``clk_scan`` over every tree in ``scan_shift``, reported against 100 ps but
not judged::

  Corner    Pins  Insertion ps  Skew ps  Late only ps  Mean gap ps
  slow     72881         851.0    319.3         232.3        213.7
  fast     72881         546.0    217.3         166.6        150.3

The top's manifest begins::

  mayfly_ssu.gds                    165,647,718 1658572b49d9af9f  layout, merged with the cell layouts

``runs/signoff.csv`` was then written from the two sign-off reports of this
run (``scripts/record_figures.py``); ``doc/layout.png`` is this run's
``make layout-pictures``.

After this run the routed ECO stages' shared route step moved into one
file (``flow/route_changes.tcl``, commit ``8e548de``). Both levels rebuilt
in the work tree from that commit gave final DEFs equal to this run's byte
for byte, and GDS files of the same layout by KLayout's ``LayoutDiff``; only
their timestamps differ. No sign-off was run on that rebuild.

``make check-floorplan`` in the release's clone, after the hand-off, passed
at both levels (0 failed each): utilization after placement 62.5% for the
partition against 60% and 48.5% for the top against 52%, each within its
4 points.
