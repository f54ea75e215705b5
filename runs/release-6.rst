Release 1.5
===========

Run release-6: the sign-off command on both levels in a clean clone of the
repository, with ``build/`` a link to a folder outside it, at 8
place-and-route threads, then the project's own checks and ``make
handoff``. The clone's build folder started as a copy of the development
build folder's synthesis and layout results, whose content stamps let every
stage stand that the commit's files leave unchanged (``make layout-port
layout-top`` in the clone ran nothing, and the clone's final DEF of the top
equals the development one byte for byte).

- The partition's sign-off (``signoff run --record ... signoff/ssu_port.toml``)
  ran at commit ``c01ef2a`` from 06:50 to 07:02 UTC. Later commits change
  the top's flow, the detailed routing stage (a further call while
  violations are left, which the partition's first call never needs: its
  stage ran again and wrote the same database) and documents; the
  partition's layout, views and bench are the same at the release commit.
- The top's layout was built in the development folder at ``27858b4`` and
  copied. Its first sign-off in the clone (08:09 to 08:39 UTC) failed only
  on two rows of ``signoff/pending`` under which nothing failed any more,
  the clock slew and V1 spacing rows of release-5. With those rows dropped
  (``562a3b5``), the recorded sign-off of the same layout ran from 08:39 to
  09:09 UTC, the own checks (``scripts/run_own_checks.sh``, three flat
  sessions at a time) beside it on the first sign-off's folder, and ``make
  handoff-port handoff-top`` and then ``make handoff`` after them.

The sign-off runs wrote their figures to ``runs/signoff.csv``.

Sign-off
--------

::

  SIGNOFF PASS ssu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  OPEN  electrical   18 of 19 items passed, 155 s
          fail port_buffers: 2640 ports meet logic with no buffer or pad between: rst_stk_n_0, ... [open: tool: ...]
  SIGNOFF OPEN mayfly_ssu (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition ends in SIGNOFF PASS. The top passes every item but the port
buffer item that the sign-off command can't judge where the stack pins run
straight to the partitions (its ``tool:`` row, tried again here with the
same result; ``make port-buffers-top`` passed). Clock slew at the top's
flops reads at most 51.5 ps at TT (limit 60), and the DRC deck found no
fault. The partition's first sign-off of this layout failed only its record
item: the reset pins now reach the handshake registers, so the endpoints
under the reset pins' maximum delays rose from 1,742 to 4,002, which the
recorded run takes in.

Before and after
----------------

=========================================== =============== =============== =============== ===============
Figure                                      ``ssu_port``    ``ssu_port``    ``mayfly_ssu``  ``mayfly_ssu``
                                            1.4             1.5             1.4             1.5
=========================================== =============== =============== =============== ===============
Verdict                                     PASS            PASS            FAIL            OPEN (``tool:``)
Setup, every mode, SS                       +71.8 ps        +71.9 ps        +10.7 ps        +2.0 ps
Hold, every mode and corner                 +7.7 ps         +9.3 ps         +5.1 ps         +8.0 ps
Clock slew at the flops, TT                 42.2 ps         40.7 ps         65.8 ps         51.5 ps
Power at the workload (sign-off)            6.97 mW         6.96 mW         109.51 mW       109.86 mW
Cell area (sign-off)                        4,483.1 um2     4,497.9 um2     5,854.8 um2     5,924.1 um2
Synthesized cells                           18,010          18,139          20,125          20,109
Placed cells (sign-off ``placed_cells``)    22,236          22,437          39,160          39,274
Utilization after placement (check)         51.5%           51.5%           44.5%           44.8%
Hold buffers (check)                        2,189           2,333           5,890           5,635
Repair buffers (check)                      n/a             n/a             11,660          12,035
Static drop, worst rail (sign-off)          0.19%           0.30%           1.70%           1.63%
Mutants caught, all and control             93.3 / 95%      93.3 / 95%      90 / 100%       90 / 100%
=========================================== =============== =============== =============== ===============

The top's setup slack fell to +2.0 ps: its clock nets now have no
non-default rule, which routing needed (runs/top-route-6.rst), and the
clock ECO's threshold swaps work to a 5 ps margin on the flow's own
extraction.

Power by class (``scripts/power_split.py`` on each recorded sign-off's
``power/instances.tsv``, ``func_full``, typical corner):

======================== ============ ============
Class (mW)               ``ssu_port`` Top's own
======================== ============ ============
Clock network            2.332        6.239
Registers                3.417        9.803
Hold and delay buffers   0.133        0.614
Other logic              1.073        13.073
SRAMs                    n/a          13.983
Total                    6.956        43.712
======================== ============ ============

Own checks
----------

``scripts/run_own_checks.sh`` in the clone, 08:40 to 09:10 UTC. It ended
with ``own checks: failed: flat-timing clk-core-skew buffer-count``. ``make
check-floorplan-port check-floorplan-top`` ran after it.

============================= ================== ============================================== =========
Check                         Layout             Figure                                         Result
============================= ================== ============================================== =========
clock-tree-port               partition          stack tree skew and insertion                  pass
scan-shift                    partition          2 chains, 7,348 shift cycles                   pass
scan-shift                    top                21 chains, 7,348 shift cycles                  pass
xprop-top                     top                every output known or listed                   pass
rate-switch, untimed and      partition          every request answered                         pass
timed at SS and FF
port-buffers-top              top                2,640 port nets through the partition's        pass
                                                 sign-off, 780 meet a buffer
gated-shift                   small gated block  gated flops clocked in shift                   pass
flat-timing                   top                functional setup +8.5 ps, hold +8.0 ps;        fail
                                                 scan_shift hold -2.2 ps SS, -1.9 ps FF
clk-core-skew                 top                122.0 ps at SS, 81.9 ps at FF; insertion       fail
                                                 562.3 ps
stack-skew                    top                68.5 ps skew, 301.7 ps insertion at SS         pass
combined-ir                   both levels        1.65% VDD, 1.92% VSS                           pass
remap-cycle                   top                +969.2 ps at u_hold_check.go_copy[8]           pass
buffer-count                  both levels        partition 2,333 hold; top 5,635 hold and       fail
                                                 12,035 repair
latency, reset-crossings,     RTL                all as specified                               pass
retire-six, refusal-last
check-floorplan               partition          51.53% placed against at most 60%              pass
check-floorplan               top                44.8% placed against 52% within 4 points       fail
============================= ================== ============================================== =========

The flat shift hold misses lie inside ``u_port6``: at SS from a write-data
FIFO word on the core tree to ``u_stack.data_q[27]`` on the stack tree, and
at FF from the read FIFO's write pointer on the stack tree to its
synchronizer on the core tree. The scan clock branches were set from the
flat windows of this layout's trees (runs/top-route-6.rst), which took the
worst shift hold from -25.8 ps to -1.9 ps at FF and every other copy to
positive slack at both corners; ``u_port6``'s window is 9.2 ps wide at FF
while its SS centre lies 33.6 ps away, which no count of those buffers
meets. The ``clk_core`` skew fell from 145.9 to 122.0 ps once the trees
were built again after the gate split; its latest arrival is at gated flops
of the first response merge stages, and the clock nets without their
non-default rule raised the insertion from 483.0 to 562.3 ps, and the
derates' share with it. Each miss stands in ``signoff/pending`` with its
cause.

Hand-off
--------

``make handoff-port handoff-top`` built the twelve views of each level
after the first top sign-off, and ``make handoff`` (09:10 to 09:18 UTC,
exit status 0) compared each mode's standalone SDC with the committed one
(all six passed) and wrote the clock reports from the release's sign-off
folders::

  sdc compare mayfly_ssu func_full: passed, 69 group slacks equal, 4 readings without a warning
  CLOCK REPORTS HANDED OFF (6 reports, 2 over a limit) in build/handoff/mayfly_ssu/clock_reports

The two reports over a limit are the ``clk_core`` skew of both functional
modes, 122.0 ps at SS.

CI
--

A clean-clone trial of ``.ci/run`` with an empty home at ``562a3b5``, the
commit of the recorded top sign-off, passed 15 of 15 steps in about 15
minutes (09:10 to 09:25 UTC). The commits after it change documents, run
records, the README's pictures and the text of the own checks' rows in
``signoff/pending``; ``make bench`` passed on the last of them.

What failed or went unchecked
-----------------------------

- Flat shift hold, ``clk_core`` skew, the top's hold and repair buffer
  bounds and the top's utilization are missed and listed in
  ``signoff/pending``.
- The partition's sign-off ran at ``c01ef2a``; its layout is the one of the
  release commit.
- The sign-off's DRC deck ran on a sample of each die's windows, 265 of the
  top's 1,323 and 36 of the partition's 90, with the command's default
  seed. A further ``--only drc`` run of the top with ``--seed 7`` (09:19 to
  09:37 UTC) drew another 265 windows and passed too; the rest of the die
  was not checked, and the V1 fault of release-5 lay in a window that these
  samples may not hold.
- The own checks ran on the first of the top's two sign-off folders, which
  hold the same layout, extraction and figures; the recorded run is the
  second.
