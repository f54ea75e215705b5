Rate mux duty: trials, the NAND mux and the wider scan windows
==============================================================

Runs: ``make rate-switch-trial`` on copies of release-2's routed partition
(``RATE_SWITCH_TRIAL_DB`` pointing at release-2's ``final.odb``, each trial
in a folder of its own), then the partition and top layouts with the new
stack clock mux in a work tree with a copy of release-2's build folder, at 8
place-and-route threads, with ``make rate-switch-timed`` and
``make scan-windows`` on each result.

Cause
-----

The timed rate switch failed on release-2 at SS and FF on every full-rate
cycle, not at a switch: the shortest low phase at the mux output was 611 ps
at SS and 620 ps at FF against 625 ps. The bench drives the full-rate clock
at exactly 50%, so the limit allows no difference between the rise and fall
delays from the pin to the mux output. Release-2's SDF, at SS (ps):

=================================== ====== ====== ===========
Cell on the full-rate path          Rise   Fall   Fall - rise
=================================== ====== ====== ===========
Pin buffer BUFx4                    30.8   34.9   +4.1
Clock gate ICGx1                    16.9   17.6   +0.7
OR2x2                               21.0   25.3   +4.3
AO22x2, ``clk_scan`` low            28.7   28.7   0.0
AO22x2, ``clk_scan`` high           27.9   32.7   +4.8
=================================== ====== ====== ===========

The OR and the AND-OR cell pass a falling output through two series PMOS
devices, which the SS corner makes slow. The bench runs ``clk_scan`` at
100 MHz in functional use too, and the AND-OR cell's delay from its
functional input depends on the state of its scan input, so the phases also
moved by up to 4.8 ps with ``clk_scan``.

Trials on release-2's partition
-------------------------------

Each trial is an ECO on a copy of the routed partition
(``tests/rate_switch/duty_trial.tcl``), routed with 0 violations, and timed
by the unchanged bench. Phases are the shortest high and low phase at the
mux output over all eight ports (ns), with the simulator at its 1 ps step.

================================= ============== ============== ===========
Trial                             SS high, low   FF high, low   Answered
================================= ============== ============== ===========
none (release-2)                  0.634, 0.611   0.627, 0.620   all
scan-gate: AND2 holds the mux's   0.634, 0.616   0.627, 0.623   all
scan input low outside test mode
port-buffer: scan-gate, pin       0.633, 0.617   0.625, 0.625   all
buffer BUFx10 (SLVT)
port-buffer: BUFx4f (SLVT)        0.630, 0.620   0.626, 0.624   all
port-buffer: BUFx6f               0.631, 0.619   0.626, 0.624   all
nand-mux: NAND of the inverted    0.623, 0.627   0.624, 0.626   all
branches, test mux of two NAND
levels, every side input high
nand-mux-balanced: full-rate      0.626, 0.624   0.625, 0.625   all
branch on the combining gate's B
================================= ============== ============== ===========

The scan gate removed the jitter from ``clk_scan`` (SS 611 to 616 ps), and
the pin buffers took only a part of the rest, since their own difference
changes little between SS and FF. The NAND structure puts one series stack
on each edge, so the rise and fall nearly match at both corners; its output
gate's slower rise was offset by the combining gate's B input, whose rise and
fall differ less than A's (timing: +2.2 ps at SS, +1.5 ps at FF).

The NAND mux in the design
--------------------------

The stack clock mux is now ``rtl/port/ssu_stack_clock_mux.sv``: two
inverters, a NAND that combines the branches, and a test mux of two NAND
levels, all kit cells kept by synthesis. The partition was synthesized again
(27,178 cells against 27,399) and laid out from its floorplan. The new
synthesis rounded the outline to one row fewer, which moved the north pins
off the die and stopped global routing, so the floorplan now keeps the frozen outline
(57.456 x 143.100 um, 62.7% of the core).

On the routed partition, timing gives equal full-rate rise and fall delays to
the mux output (108.4 and 108.4 ps at SS, 51.1 and 50.9 ps at FF), but the
bench read 0.624 and 0.626 ns at both corners. With the simulator's time step
at 10 fs in place of 1 ps, it read 0.625 and 0.625 ns at both corners, every
request answered. At 1 ps each SDF delay is rounded to a whole picosecond,
and about 15 of them lie on each edge's path, which is more than the check's
0.5 ps tolerance; the timed runs now use the 10 fs step. The same step on
release-2's partition still gives 0.611 ns at SS.

Scan windows
------------

The new partition's placement narrowed the flat shift hold windows between
its stack and core trees at FF to 0.8 to 21.0 ps (``u_port6`` 0.8 ps), too
narrow for any buffer count on the top's scan branches. The crossings
between the two scan trees are timed inside the partition against two pins
that the top clocks apart, so the partition's flow constraints now repair
their hold with 20 ps more in each direction (4,010 hold buffers at the clock
tree stage against 3,626). ``make scan-windows`` at FF, with release-2's
scan branch counts (ps):

======== ============== ============== ====== =======
Copy     Stack to core  Core to stack  Window Centre
======== ============== ============== ====== =======
u_port0  49.0           6.6            55.6   -21.2
u_port1  57.6           -1.4           56.2   -29.5
u_port2  28.1           25.9           54.0   -1.1
u_port3  31.9           8.7            40.5   -11.6
u_port4  29.8           12.3           42.1   -8.7
u_port5  11.8           26.1           37.9   7.1
u_port6  9.0            27.6           36.6   9.3
u_port7  24.0           12.7           36.6   -5.7
======== ============== ============== ====== =======

Release-2's windows were 9.9 to 28.0 ps. Two BUFx12 fewer on ``u_port0`` and
``u_port1``, one fewer on ``u_port3`` and ``u_port4`` and one more on
``u_port6`` move the centres towards the stack trees' arrival.

Top clocks
----------

With those counts and release-2's buffers in front of the ``clk_core`` pins
of ``u_port2``, ``u_port5`` and ``u_port6``, ``make clk-core-skew`` read
108.0 ps at SS: the top's own flops took the earliest arrival (367.1 ps) and
the three buffered copies the latest (467.9 to 475.2 ps), and
``make flat-timing`` missed setup by 0.9 ps at SS from ``u_port7`` to the
top's ``rate_busy[7]``. Without the three buffers (each about 21 ps late at
SS):

======================================== ================ ================
Check                                    With the buffers Without
======================================== ================ ================
``clk_core`` skew, SS / FF               108.0 / 83.5 ps  88.0 / 73.5 ps
``clk_core`` insertion, SS               475.2 ps         455.1 ps
Flat setup, functional, SS               -0.9 ps          +0.7 ps
Flat hold, functional, FF                +14.1 ps         +14.1 ps
Flat hold, scan shift, SS / FF           +34.5 / +12.0 ps +16.2 / +2.7 ps
Flow's last setup at the top             -5.3 ps          -3.3 ps
======================================== ================ ================

Every flat check passes without the buffers, but with thin margins: setup by
0.7 ps, and shift hold at FF by 2.7 ps, less than the 12.0 ps with the
buffers, because the copies' core trees now arrive earlier at ``u_port2``,
``u_port5`` and ``u_port6``. The flow's own last setup report stays
negative at ``u_port7/core_req_data[190]``, where the routed repair stopped;
the sign-off of the same layout is recorded in
top-signoff-5.
