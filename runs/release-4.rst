Release 1.3
===========

Run release-4: ``make signoff`` and then ``make handoff`` in a clean clone
of commit ``dbeb522``, with ``build/`` a link to an empty folder, at 8
place-and-route threads. ``make signoff`` started at 04:38 UTC and ended at
06:53 with exit status 0. Once the last of its three sign-off runs had
ended, ``make handoff-port handoff-top handoff-eco`` built the views of the
three layouts beside the project's own checks (06:26 to 06:50 UTC), and
``make handoff`` then ran after ``make signoff`` (06:53 to 07:06 UTC) and
ended with exit status 0.

The release rebuilt release 1.2's layout of both levels with the same final
DEFs and netlists as release-3, byte for byte, and made the ECO'd top of
revision 2 from it. That ECO'd top's final DEF equals the one of the work
tree's eco-trial5 and eco-record, byte for byte.

Sign-off
--------

::

  SIGNOFF PASS ssu_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

  OPEN  electrical   18 of 19 items passed, 301 s
          fail port_buffers: 2696 ports meet logic with no buffer or pad between: rst_stk_n_0, ... [open: tool: ...]
  PASS  slack        66 of 66 items passed, 311 s
  PASS  drc          3 of 3 items passed, 2134 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN mayfly_ssu (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

  OPEN  electrical   18 of 19 items passed, 233 s
          fail port_buffers: 2696 ports meet logic with no buffer or pad between: rst_stk_n_0, ... [open: tool: ...]
  PASS  slack        66 of 66 items passed, 242 s
  PASS  frozen       4 of 4 items passed, 362 s
  PASS  equiv        6 of 6 items passed, 166 s
  PASS  drc          3 of 3 items passed, 2050 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail nets_rerouted: 129 (at most 108) [open: ...]
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN mayfly_ssu_eco (not signed off): 28 passed; open: electrical, goals; not applicable: lock, antenna, rebuilt, faults

The partition ends in SIGNOFF PASS. Both tops end in SIGNOFF OPEN on the
port buffer item that the sign-off command can't judge (a ``tool:`` row of
``signoff/pending`` for each), and the ECO'd top also on its goal for
rerouted nets, whose miss is listed there with its cause. Every other item
passes, the ECO'd top's frozen check, equivalence with the patched RTL's
netlist and with the patched RTL, levels and record among them.

===================================== =============== =============== ===============
Figure                                ``ssu_port``    ``mayfly_ssu``  ECO'd top
===================================== =============== =============== ===============
Setup, every mode, SS                 +64.0 ps        +15.7 ps        +15.7 ps
Hold, every mode and corner           +12.3 ps        +10.7 ps        +10.7 ps
                                      (func, FF)      (shift, FF)     (shift, FF)
Static drop, worst rail               0.22%           1.69%           1.69%
Power at the workload                 15.98 mW        185.51 mW       185.51 mW
Cell area                             5,931.6 um2     7,123.7 um2     7,126.8 um2
Synthesized cells                     27,178          26,123          26,329
Lines and branches covered            99.3%, 99.0%    99.5%, 98.7%    99.3%, 98.5%
Mutants caught (control mutants)      96.7% (100%)    93.3% (95%)     93.3% (95%)
Cells moved, added, removed, resized  n/a             n/a             0, 45, 18, 1
Nets rerouted (goal 108)              n/a             n/a             129
===================================== =============== =============== ===============

The partition's mutation figures count its own bench (``tb/port/``, an extra
bench of its sign-off, bench-5), which catches its mutants 29 and 91; by the
top's bench alone, which binds at a release, they are 93.3% and 95%. Its
mutant 14 and the top's 7, 8 and 99 survive, as bench-4 and bench-5 argue.

Own checks
----------

Every own check passed. Those of release 1.2's layout gave the same
figures as in release-3; the ECO'd top ran those that its change can touch.

============================= ================== ============================================== =========
Check                         Layout             Figure                                         Result
============================= ================== ============================================== =========
clock-tree-port               partition          stack tree skew and insertion                  pass
scan-shift                    partition, top     21 chains of the top, 7,342 shift cycles       pass
xprop-top                     top                control outputs known after reset              pass
rate-switch, untimed          partition netlist  979 of 979 answered, shortest phase 625 ps     pass
rate-switch-timed, SS and FF  partition          every request answered; shortest 625 ps        pass
port-buffers-top              top                2,696 port nets through the partition's        pass
                                                 sign-off
flat-timing                   top                setup +17.7 ps, hold +12.5 ps functional;      pass
                                                 scan_shift hold +32.4 ps SS, +12.2 ps FF
clk-core-skew                 top                88.1 ps at SS, 73.5 ps at FF; insertion        pass
                                                 455.0 ps
stack-skew                    top                60.2 ps, 292.0 ps at SS                        pass
combined-ir                   both levels        1.83% VDD, 1.91% VSS                           pass
remap-cycle                   top                +969.2 ps at u_hold_check.go_copy[8]           pass
latency                       RTL                8 cycles or less                               pass
scan-shift-eco                ECO'd top          21 chains, register chain 149 flops, 7,342     pass
                                                 shift cycles
xprop-eco                     ECO'd top          control outputs known after reset; ``ID``      pass
                                                 reads ``4d530002``
refusal-last                  patched RTL        seven walks, reason 3, kept over a core        pass
                                                 reset, cleared by a register reset
port-buffers-eco              ECO'd top          2,696 port nets through the partition's        pass
                                                 sign-off
flat-timing-eco               ECO'd top          setup +17.7 ps, hold +12.5 ps functional;      pass
                                                 scan_shift hold +32.4 ps SS, +12.2 ps FF
============================= ================== ============================================== =========

The ECO'd top's own sign-off judged the register port's budgets (its slack
item, 66 of 66) and its frozen check. The six-walk case of the bench
(``make retire-six``), which catches the top's mutant 7, came after the
release's commit and is not part of this run.

``make flat-timing`` on the ECO'd top::

  Mode          Corner   Setup ps  Hold ps  Unannotated  Minutes  Result
  func_full     slow         17.7     32.4          163      5.8  pass
  func_full     fast        264.0     12.5          163      6.0  pass
  func_reduced  slow         17.7     32.4          163      5.8  pass
  func_reduced  fast        301.7     12.5          163      6.0  pass
  scan_shift    slow       1081.0     32.4          163      6.4  pass
  scan_shift    fast       1145.1     12.2          163      6.4  pass

Hand-off
--------

``make handoff-port handoff-top handoff-eco`` built the twelve views of each
of the three layouts, and ``make handoff`` then found them current, compared each mode's standalone
SDC with the committed one on every layout (all nine passed), and wrote the
clock reports of release 1.2's layout from the release's sign-off folders
(06:53 to 07:06 UTC, exit status 0)::

  sdc compare mayfly_ssu_eco func_full: passed, 69 group slacks equal, 4 readings without a warning
  sdc compare mayfly_ssu_eco func_reduced: passed, 69 group slacks equal, 4 readings without a warning
  sdc compare mayfly_ssu_eco scan_shift: passed, 6 group slacks equal, 4 readings without a warning
  CLOCK REPORTS HANDED OFF (6 reports, 0 over a limit) in build/handoff/mayfly_ssu/clock_reports

The ECO'd top's views stand in ``build/handoff/mayfly_ssu_eco`` under the
level's name, each holding the cell ``mayfly_ssu``. Its manifest begins::

  mayfly_ssu_eco.gds                165,704,566 0d46f950fa9b0249  layout, merged with the cell layouts
  mayfly_ssu_eco.lef                    563,857 74c197a26cee96e2  abstract: outline, pins and blockages
  mayfly_ssu_eco.v                    6,145,775 39014b22c7c185bc  routed netlist, without fill and tap cells

The clock reports are release 1.2's; the ECO'd top's clocks were judged by
its sign-off (clocks, 21 of 21) and by flat timing, and not reported apart.

``runs/signoff.csv``, written by ``scripts/record_figures.py`` from the
three sign-off reports of this run, equals the committed file, so it is
unchanged. Not run here: the layout pictures, which stay those of release-3
(the same layout), and the floorplan check.
