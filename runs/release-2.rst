Release 1.1
===========

Run release-2: ``make signoff`` and then ``make handoff`` in a clean clone of
commit ``a4120d8`` (the clock ECO stage, clock-eco-1.rst, and the clock
reports in the hand-off), with ``build/`` a link to an empty folder, at 8
place-and-route threads. ``make signoff`` started at 12:10 UTC and ended at
13:12 with exit status 2, since the two timed rate switch runs failed;
``make handoff`` ended at 13:27 with exit status 0. The partition's routed DEF
came out byte for byte as in release-1, and the top's as in the workspace
run clock-eco-2.

The release is not signed off: the top's verdict is SIGNOFF OPEN, on the
port buffer item that the sign-off command can't judge (a ``tool:`` row in
``signoff/pending``), and the timed rate switch runs miss the 625 ps phase
limit at both corners. Flat timing and ``clk_core`` skew, which failed in
release-1, pass. The tag ``v1.1`` marks the commit whose README gives these
figures; ``v1.0`` stays on release-1.

Sign-off
--------

::

  SIGNOFF PASS ssu_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  OPEN  electrical   18 of 19 items passed
          fail port_buffers: 2696 ports meet logic with no buffer or pad between: rst_stk_n_0, ... [open: tool: ...]
  SIGNOFF OPEN mayfly_ssu (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had no limits to compare in the clean clone.

===================================== =============== ===============
Figure                                ``ssu_port``    ``mayfly_ssu``
===================================== =============== ===============
Setup, every mode, SS                 +84.9 ps        +10.1 ps
Hold, every mode and corner           +12.8 ps        +10.0 ps
                                                      (``scan_shift``, FF)
Static drop, worst rail               0.25%           1.66% VDD,
                                                      1.69% VSS
Power at the workload                 16.05 mW        186.33 mW
Cell area                             5,905.2 um2     7,249.4 um2
Lines and branches covered            99.3%, 99.0%    99.5%, 98.7%
Mutants caught (control mutants)      96.7% (95%)     90% (95%)
===================================== =============== ===============

Own checks
----------

============================= ============================================== =========
Check                         Figure                                         Result
============================= ============================================== =========
clock-tree-port               stack tree skew and insertion                  pass
scan-shift, partition and top every chain flushed                            pass
xprop-top                     control outputs known after reset              pass
rate-switch, untimed          979 of 979 answered, shortest phase 625 ps     pass
rate-switch-timed, SS         1,013 of 1,013 answered; shortest 611 ps       fail
rate-switch-timed, FF         998 of 998 answered; shortest 620 ps           fail
port-buffers-top              2,696 port nets through the partition's        pass
                              sign-off
flat-timing                   setup +10.1 ps, hold +13.5 ps functional;      pass
                              scan_shift hold +13.6 ps SS, +3.5 ps FF
clk-core-skew                 93.9 ps at SS, 77.6 ps at FF; insertion        pass
                              486.7 ps
stack-skew                    48.4 ps, 283.5 ps at SS                        pass
combined-ir                   1.91% VDD, 1.93% VSS                           pass
remap-cycle                   +969.2 ps at u_hold_check.first_open_copy[9]   pass
latency                       8 cycles or less                               pass
============================= ============================================== =========

``make flat-timing``::

  Mode          Corner   Setup ps  Hold ps  Unannotated  Minutes  Result
  func_full     slow         10.1     39.1          164      4.3  pass
  func_full     fast        268.4     13.5          164      4.3  pass
  func_reduced  slow         10.1     39.1          164      4.3  pass
  func_reduced  fast        310.3     13.5          164      4.3  pass
  scan_shift    slow       1079.3     13.6          164      4.6  pass
  scan_shift    fast       1144.4      3.5          164      4.7  pass

The partition and its rate mux did not change, so the timed rate switch
reads as in release-1: every request answered, the full-rate clock's low
phase 611 ps at SS and 620 ps at FF.

Hand-off
--------

``make handoff`` built the twelve views of each level (872 MB in all with
the work folder), compared each mode's standalone SDC with the committed
one (all six passed, as in release-1), and now also ran the clock reports
on the release's sign-off folders, after checking that they signed off the
layout being handed off. Its summary
(``build/handoff/mayfly_ssu/clock_reports/summary.txt``)::

  stack_trees              written      STACK SKEW PASS
  clk_core_func_full       written      CLK CORE SKEW PASS
  clk_core_func_reduced    written      CLK CORE SKEW PASS
  clk_core_levels          written      CLK CORE REPORT WRITTEN
  clk_reg_levels           written      CLK REG REPORT WRITTEN
  clk_scan_scan_shift      written      SCAN CLOCK REPORT WRITTEN (skew not judged)

``clk_reg``::

  Mode          Corner    Pins  Earliest    Mean  Insertion   Skew  Late only
  func_full     slow       191     101.8   112.9      127.2   25.4        6.0
  func_full     fast       191      57.3    64.5       77.8   20.4       10.1

``clk_scan`` over every tree in ``scan_shift``, reported against 100 ps but
not judged::

  Corner    Pins  Insertion ps  Skew ps  Late only ps  Mean gap ps
  slow     72881         867.6    323.5         236.1        221.7
  fast     72881         555.4    222.6         171.7        158.8

The top's manifest begins::

  mayfly_ssu.gds                    164,434,226 66783370a487ba36  layout, merged with the cell layouts

``runs/signoff.csv`` was then written from the two sign-off reports of this
run (``scripts/record_figures.py``). A clean-clone run of ``.ci/run`` at
commit ``d519fe7`` with an empty home folder ended ``ci: 11 passed, 0 failed``.
