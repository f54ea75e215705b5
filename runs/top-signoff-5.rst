Sign-off of the layout with the NAND stack clock mux
====================================================

Runs: ``make signoff`` in a clean clone of ``2e7e7af`` with an empty build
folder, at 8 place-and-route threads, which built both levels and ran the
partition's whole sign-off and then stopped on its record check; a whole
``signoff run signoff/mayfly_ssu.toml`` of the top into a folder of its own
in the work tree (the same commit's layout stages, and the partition's
routed DEF byte for byte as in the clean clone); the project's own checks
in the work tree on those two runs' folders. This is not a release: the top
was signed off once, before the partition's figures were recorded, and no
hand-off was built. Release 1.1 (``v1.1``) stays the hand-off.

Sign-off
--------

::

  SIGNOFF FAIL ssu_port (not signed off): 25 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
          fail setup_slack_ns: 0.064024, recorded as 0.084878 (within 0.02)
  SIGNOFF FAIL mayfly_ssu (not signed off): 25 passed; failed: slack, levels, record; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
          fail setup/func_full/SS: -1.5e-05 ns (at least 0), u_port7/rate_busy to rate_busy[7]$_DFF_P_/D; 1 of 19919 endpoints miss
          fail ssu_port: no run of its own has judged this GDS
          fail power_mw: 57.632, recorded as 186.33 (within 3.73)

The partition's only failure is the record of release 1.1's figures; the
new figures are recorded in ``runs/signoff.csv`` from this run, and a whole
run of the partition in the work tree at ``f9b246b``, which holds them,
ended in ``SIGNOFF PASS ssu_port: 26 passed``. The top's levels item failed because the only run of the
partition that had judged its GDS had failed, and its power of 57.6 mW
leaves out the eight partitions, whose power the top takes from that run
(release 1.1: 186.33 mW, of which 128 mW in the partitions). Both follow
from the order of the runs; the top's figures stay unrecorded until a
whole top run after the partition's passing one.

==================================== ================ ================ ================
Figure                               ``ssu_port``     ``mayfly_ssu``   Release 1.1, top
==================================== ================ ================ ================
Setup, every mode, SS                +64.0 ps         -0.015 ps        +10.1 ps
Hold, every mode and corner          +12.3 ps         +10.5 ps         +10.0 ps
                                     (func, FF)       (shift, FF)      (shift, FF)
Static drop, worst rail              0.22%            1.68%            1.69%
Cells after synthesis                27,178           26,123           n/a
==================================== ================ ================ ================

The top's one setup miss is the path from ``u_port7``'s ``rate_busy`` output
across the strip to the top's ``rate_busy[7]`` flop, through 15 repair
buffers. The flow's routed repair stopped with -0.4 ps at
``u_port7/core_req_data[190]``, and routing the clock ECO's changes left
-3.3 ps in the flow's last report. Flat timing of the same layout, with the
partitions' extracted netlists, reads +0.7 ps on that path.

Own checks
----------

============================= ============================================== =========
Check                         Result                                         Verdict
============================= ============================================== =========
clock-tree-port               stack tree skew and insertion                  pass
scan-shift, partition and top every chain flushed                            pass
xprop-top                     control outputs known after reset              pass
rate-switch, untimed          every request answered, shortest phase 625 ps  pass
rate-switch-timed, SS         999 of 999 answered; shortest 625 ps           pass
rate-switch-timed, FF         998 of 998 answered; shortest 625 ps           pass
port-buffers-top              2,696 port nets through the partition's        pass
                              sign-off
flat-timing                   setup +0.7 ps, hold +14.1 ps functional;       pass
                              scan_shift hold +16.2 ps SS, +2.7 ps FF
clk-core-skew                 88.0 ps at SS, 73.5 ps at FF; insertion        pass
                              455.1 ps
combined-ir                   1.54% VDD, 1.90% VSS                           pass
stack-skew                    60.2 ps, 292.0 ps at SS                        pass
remap-cycle                   +969.2 ps at u_hold_check.go_copy[8]           pass
latency                       8 cycles or less                               pass
============================= ============================================== =========

The timed rate switch reads full-rate delays to the mux output of 108.3 ps
rise and 108.4 ps fall at SS, 51.2 and 51.0 ps at FF, and the bench sees no
phase under 625 ps at either corner.

``make scan-windows`` at FF on this layout (ps):

======== ============== ============== ====== =======
Copy     Stack to core  Core to stack  Window Centre
======== ============== ============== ====== =======
u_port0  22.8           35.9           58.7   6.6
u_port1  29.9           29.6           59.5   -0.1
u_port2  42.7           12.9           55.6   -14.9
u_port3  17.9           24.4           42.3   3.3
u_port4  16.1           27.5           43.7   5.7
u_port5  24.3           14.9           39.2   -4.7
u_port6  33.9           2.7            36.6   -15.6
u_port7  23.6           13.0           36.6   -5.3
======== ============== ============== ====== =======

The extra BUFx12 on ``u_port6``'s branch was counted with the ``clk_core``
buffer in front of that copy, which was then dropped; without the extra
buffer, and with one BUFx12 fewer on ``u_port2``, both copies' FF windows
would be near their centres. Not run.

Left open
---------

- The top's setup miss of 0.015 ps (``signoff/pending``).
- A whole top run after the partition's passing run, and the record of the
  top's figures from it.
- ``make handoff`` and a release from a clean checkout of one commit.
- The thin shift hold margin of ``u_port6`` at FF (2.7 ps), above.
