Release 1.0
===========

Run release-1: ``make signoff`` and then ``make handoff`` in a clean clone of
commit ``e3704dc``, with ``build/`` a link to an empty folder, at 8
place-and-route threads. ``make signoff`` started at 07:18 UTC and ended at
08:40 with exit status 2, since four own checks failed; ``make handoff`` ended at 08:47
with exit status 0. The routed DEFs of both
levels came out byte for byte the same as those that top-signoff-4 judged.

The release is not signed off: the top's verdict is SIGNOFF OPEN, and four
runs of the project's own checks fail: the timed rate switch at both
corners, flat timing and ``clk_core`` skew. The tag ``v1.0`` marks the commit whose
README gives these figures.

Sign-off
--------

::

  SIGNOFF PASS ssu_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  OPEN  electrical   18 of 19 items passed
          fail port_buffers: 2696 ports meet logic with no buffer or pad between: rst_stk_n_0, ... [open: tool: ...]
  SIGNOFF OPEN mayfly_ssu (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had no limits to compare in the clean clone; in the project's
own folder it passes (top-signoff-4).

===================================== =============== ===============
Figure                                ``ssu_port``    ``mayfly_ssu``
===================================== =============== ===============
Setup, every mode, SS                 +84.9 ps        +10.0 ps
Hold, every mode and corner           +12.8 ps        +9.2 ps
Static drop, worst rail               0.25%           1.69% (VSS)
Power at the workload                 16.05 mW        185.95 mW
Cell area                             5,905.2 um2     7,163.7 um2
Lines and branches covered            99.3%, 99.0%    99.5%, 98.7%
Mutants caught (control mutants)      96.7% (95%)     90% (95%)
===================================== =============== ===============

Own checks
----------

``scripts/run_own_checks.sh``, which ``make signoff`` runs after both
sign-off runs:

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
flat-timing, functional       setup +10.0 ps, hold +13.4 ps                  pass
flat-timing, scan_shift       setup +1,079.3 ps; hold +8.7 ps at SS,         fail
                              -30.7 ps at FF (TNS -1,639.3 ps)
clk-core-skew                 100.7 ps at SS, 77.5 ps at FF; insertion       fail
                              485.7 ps
stack-skew                    48.4 ps, 283.5 ps at SS                        pass
combined-ir                   1.91% VDD, 1.92% VSS                           pass
remap-cycle                   +969.2 ps at u_hold_check.first_open_copy[9]   pass
latency                       8 cycles or less                               pass
============================= ============================================== =========

The timed rate switch runs fail only on the phase limit, on every low phase
at full rate: the full-rate path to the mux output rises in 101.2 ps and
falls in 115.9 ps at SS (53.2 and 54.9 ps at FF).

Hand-off
--------

``make handoff`` built the twelve views of each level in
``build/handoff`` (810 MB in all), each Liberty view in a session of its own
corner, and compared each mode's standalone SDC with the committed one:

::

  sdc compare ssu_port func_full: passed, 24 group slacks equal, 4 readings without a warning
  sdc compare ssu_port func_reduced: passed, 24 group slacks equal, 4 readings without a warning
  sdc compare ssu_port scan_shift: passed, 21 group slacks equal, 4 readings without a warning
  sdc compare mayfly_ssu func_full: passed, 69 group slacks equal, 4 readings without a warning
  sdc compare mayfly_ssu func_reduced: passed, 69 group slacks equal, 4 readings without a warning
  sdc compare mayfly_ssu scan_shift: passed, 6 group slacks equal, 4 readings without a warning

The top's manifest (``build/handoff/mayfly_ssu/manifest.txt``) begins::

  mayfly_ssu.gds                    163,321,752 343d003fe8cf7cdc  layout, merged with the cell layouts
  mayfly_ssu.lef                        563,857 74c197a26cee96e2  abstract: outline, pins and blockages
  mayfly_ssu.v                        6,187,379 42ab78dfaca70a71  routed netlist, without fill and tap cells

``runs/signoff.csv`` was then written from the two sign-off reports of this
run (``scripts/record_figures.py``).

Afterwards, with the ECO's routing steps put in one procedure (commit
``3ef5404``), ``make layout-top`` in the same clone ran both levels' ECO
stages again and wrote the same databases: the final stages, which follow
them by content, did not run, and the top's DEF still compared equal.

Clock reports
-------------

``make clock-reports FLAT_TIMING_JOBS=3`` in the same clone, on the
release's sign-off folders. ``make handoff`` does not build these reports;
this target does, and it ends with status 2 because ``clk_core`` misses its
skew limit. Summary (``build/checks/clock-reports/summary.txt``)::

  stack_trees              STACK SKEW PASS
  clk_core_func_full       CLK CORE SKEW FAIL (1 failures)
  clk_core_func_reduced    CLK CORE SKEW FAIL (1 failures)
  clk_core_levels          CLK CORE REPORT WRITTEN
  clk_reg_levels           CLK REG REPORT WRITTEN
  clk_scan_scan_shift      SCAN CLOCK REPORT WRITTEN (skew not judged)

``clk_core`` in ``func_full`` (the same in ``func_reduced``)::

  Corner    Pins  Insertion ps  Skew ps  Late only ps  Result
  slow     62178         485.7    100.7          38.1  FAIL
  fast     62178         323.4     77.5          42.5  pass

``clk_reg``::

  Mode          Corner    Pins  Earliest    Mean  Insertion   Skew  Late only
  func_full     slow       191     101.7   112.8      127.1   25.4        6.1
  func_full     fast       191      57.3    64.5       77.7   20.5       10.1

``clk_scan`` over every tree in ``scan_shift``, reported against 100 ps but
not judged::

  Corner    Pins  Insertion ps  Skew ps  Late only ps  Mean gap ps
  slow     72881         832.6    288.8         201.3        182.6
  fast     72881         521.6    188.9         138.0        124.0
