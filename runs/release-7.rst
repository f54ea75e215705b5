Release candidate, not taken
============================

Run release-7: the layout of the main branch's flow, with the partition's
wider shift margin and the top's SLVT clock trees (runs/top-route-7.rst),
taken through the sign-off command on both levels in a clean clone of the
repository, with ``build/`` a link to a folder outside it, at 8
place-and-route threads, and then the project's own checks. It meets flat
shift hold, which release-6 missed, but misses more of the own checks'
targets than release-6, so release 1.5 (release-6) stays the hand-off and
``make handoff`` was not run. The clone's build folder started as a copy of
the development build folder's synthesis and layout results, whose content
stamps let every stage stand that the commit's files leave unchanged
(``make layout-port views layout-top`` in the clone ran nothing).

- The partition's sign-off (``signoff run --record ... signoff/ssu_port.toml``)
  ran at commit ``593c2c0`` from 12:01 to 12:28 UTC. Later commits change
  only the top's clock ECO; the partition's layout, views and bench are the
  same at the top's commit. The clone was reset to the later commit before
  its record was committed, so the partition's figures were recorded again
  with ``--record --only placement,routing,power,slack,constrained``, which
  renews those checks' figures.
- The top's sign-off ran at ``e57aacd`` from 13:17 to 13:49 UTC, and the own
  checks (``scripts/run_own_checks.sh``, three flat sessions at a time)
  after it.

Sign-off
--------

::

  SIGNOFF PASS ssu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  OPEN  electrical   18 of 19 items passed, 171 s
          fail port_buffers: 2640 ports meet logic with no buffer or pad between: rst_stk_n_0, ... [open: tool: ...]
  SIGNOFF OPEN mayfly_ssu (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition ends in SIGNOFF PASS, and its mutants check catches 29 of 30
(release-6: 28), since the bench's new ``reset_release`` case catches the
core reset synchronizer's first stage stuck at 1. The top passes every item
but the port buffer item that the sign-off command can't judge where the
stack pins run straight to the partitions (its ``tool:`` row, tried again
with sign-off 1.6d on release-6's top and on this one, with the same
result; ``make port-buffers-top`` passed 2,640 such nets). Clock slew at the
top's flops reads at most 46.0 ps at TT (limit 60), and the DRC deck found
no fault.

Before and after
----------------

=========================================== ================= ================= ================= =================
Figure                                      ``ssu_port``      ``ssu_port``      ``mayfly_ssu``    ``mayfly_ssu``
                                            release-6         release-7         release-6         release-7
=========================================== ================= ================= ================= =================
Verdict                                     PASS              PASS              OPEN (``tool:``)  OPEN (``tool:``)
Setup, every mode, SS                       +71.9 ps          +72.6 ps          +2.0 ps           +16.7 ps
Hold, every mode and corner                 +9.3 ps           +8.9 ps           +8.0 ps           +9.1 ps
Clock slew at the flops, TT                 40.7 ps           39.7 ps           51.5 ps           46.0 ps
Power at the workload (sign-off)            6.96 mW           6.96 mW           109.86 mW         109.52 mW
Cell area (sign-off)                        4,497.9 um2       4,505.9 um2       5,924.1 um2       5,884.2 um2
Placed cells (sign-off ``placed_cells``)    22,437            22,545            39,274            39,945
Hold buffers (check)                        2,333             2,438             5,635             6,492
Repair buffers (check)                      n/a               n/a               12,035            11,855
SLVT share of logic cells (check)           not counted       0.41%             not counted       3.90%
Static drop, worst rail (sign-off)          0.30%             0.33%             1.63%             1.77%
Mutants caught, all and control             93.3 / 95%        96.7 / 95%        90 / 100%         90 / 100%
=========================================== ================= ================= ================= =================

Own checks
----------

``scripts/run_own_checks.sh`` in the clone, 13:49 to 14:16 UTC. It ended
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
flat-timing                   top                scan_shift hold +12.8 ps SS, +8.9 ps FF;       fail
                                                 functional hold +8.9 ps; functional setup
                                                 -99.2 ps at SS
clk-core-skew                 top                145.1 ps at SS, 115.0 ps at FF; insertion      fail
                                                 525.0 ps
stack-skew                    top                68.4 ps skew, 303.4 ps insertion at SS         pass
combined-ir                   both levels        1.73% VDD, 2.10% VSS                           pass
remap-cycle                   top                +969.2 ps at u_hold_check.first_open_copy[3]   pass
buffer-count                  both levels        partition 2,438 hold; top 6,492 hold and       fail
                                                 11,855 repair; SLVT 0.41% and 3.90%
latency, reset-crossings,     RTL                all as specified                               pass
retire-six, refusal-last
check-floorplan               partition          51.53% placed against at most 60%              pass
check-floorplan               top                44.4% placed against 52% within 4 points       fail
============================= ================== ============================================== =========

Shift hold passes flat, which release-5 and release-6 missed: the partition's
stack-to-core margin and the new branch counts gave windows of 54 to 77 ps
at FF (runs/top-route-7.rst). Functional setup fails flat on the raw
reset's bound of one period from ``rst_core_n``: through dispatch's valid
gate, which the handshake mend of release 1.5 added, and 10 repair buffers
to ``u_port6``'s ``core_req_valid`` pin, and on to its ingress register
(release-6's worst flat functional setup was +8.5 ps). The top's sign-off
times the bound to the pin through the partition's view, whose setup arc
there (-7 ps at a 20 ps edge) counts the partition's clock insertion, which
the bound's ``-ignore_clock_latency`` drops in flat timing, so it read the
path met. ``clk_core`` skew grew from release-6's 122.0 ps,
because the routed tree reached ``u_port4``'s and ``u_port5``'s pins some
29 ps before ``u_port6``'s and ``u_port7``'s and the strip's gated flops
latest. The top's hold buffers rose from 5,635 to 6,492. Each miss stands in
``signoff/pending``.
