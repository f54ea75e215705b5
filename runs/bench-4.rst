Testbench against release 1.2's surviving mutants
=================================================

Runs: ``signoff run signoff/ssu_port.toml -j 4 --only design,bench,coverage,mutants``
and ``signoff run signoff/mayfly_ssu.toml -j 4 --only design,bench,coverage,mutants``,
each into a folder of its own, on commit ``d575d9b`` before this change
(``build/signoff/before-port``, ``build/signoff/before-top``) and again at
the end (``build/signoff/after-port``, ``build/signoff/after-top``). Both
draws are those of release-3, with the same six survivors: 14, 29 and 91
of the partition and 7, 8 and 99 of the top.

No bench change came out of this work, and the draw is unchanged. Each
survivor was traced from the mutated term to the pins of the top, which are
all that the bench may observe. Five of them change no outcome that the
interface document gives, under any input that it allows, and the sixth
(top mutant 7) shows only after six whole walks, which take about 50 s of
simulation. Every survivor stays in the draw and is listed below as a
weakness.

Three scratch copies of the bench, none of them kept, back the arguments.
One reads internal signals and counts each case in the eleven runs, which
the bench may not do. One hashes every output pin of the top every 50 ps
and prints the hash at the end. It was built on each level's mutated
design and run with each survivor on and with none. The third adds a run of
six walks, which is far over the bench's 30 s.

================ ============================================================
Survivor         Output pin hash against the run with no mutant, eleven runs
================ ============================================================
port 14          equal in all eleven
port 29          equal in all eleven
port 91          equal in ten, different in ``reset_stack``
top 7            equal in all eleven
top 8            equal in all eleven
top 99           equal in all eleven
================ ============================================================

The difference under mutant 91 is the one expected below, and shows that
the hash does see a change of one cycle.

Cases in the existing runs
--------------------------

The scratch copy counted, over the eleven runs on the unmutated RTL, how
often each partition case occurs at any of the eight ports.

========= ============================================ ====================== ======================
Survivor  Case                                         Runs                   Count
========= ============================================ ====================== ======================
port 29   A first beat in a port's input register      every run but ``rate`` 655, none in a drain
          matches the drain query, and nothing else                           wait of the walker
          in the port does
port 14   A beat taken from the response FIFO names a  none                   0
          doomed tag
port 91   An abort picked while the core side sees     ``reset_stack``        7, all at port 0
          the stack side in reset
========= ============================================ ====================== ======================

After every core reset release in these runs, port 3 reported its stack side
clean 3 to 26 core cycles after the release (or later, when stale tags were
still at the controller), and the fabric opened 282 to 286 cycles after it.
The first drain wait of each run came 304 cycles or more after the last
release before it.

Survivors
---------

Partition mutant 14 (``'!doomed_q[i]' stuck at 1`` in the lookup of a
response's tag) treats a response to a doomed tag as live. It needs a
response beat whose tag is doomed in the tracker.

1. A tag is marked doomed only in a cycle where the core side sees the stack
   side in reset, and that view falls only on a stack reset (or a core
   reset, which clears the tracker).
2. In functional use the same ``rst_stk_n`` resets both sides of all three
   FIFOs and the stack side at once, so every command and response in flight
   is gone, and the stack side forgets its outstanding tags.
3. The core side writes a command into the command FIFO only while it sees
   the stack side run, and a doomed tag stays allocated until its error
   response or abort, so no command with a doomed tag reaches the new stack
   side. The stack side passes on only responses to tags that it has issued
   since its reset.
4. The response stages of the egress are emptied in the same cycle that the
   tags are doomed.

So no response ever meets a doomed tag (count 0 above). In test mode the
reset synchronizers are held released, so a stack reset pin pulse there
would leave the FIFOs full while the tags are doomed. The interface
document, section Scan and test, keeps every reset pin high in capture and
gives no outcome for requests outstanding then, so the bench has nothing to
check there. Bench-2 reached the same conclusion for this term.

Partition mutant 29 (``'input_group_q == query_group' stuck at 0``) drops
the input register from the partition's ``drain_busy``. At the partition
pins the interface document requires ``drain_busy`` for such a request, but
at the top only the walker reads ``drain_busy``, and only while it waits for
a drain, where it needs four clear cycles in a row.

1. Let the first beat be in the port's input register in cycle X. Its first
   and second beats were in the second dispatch stage in cycles X-1 and X,
   which set the walker's ``drain_pending``.
2. The top's registered ``drain_busy`` shows the input register in cycle
   X+2. That is the one cycle that the mutant clears.
3. In cycle X+1 the request is in the port's input buffer or, issued, in
   its tracker, against the same drain query, so ``drain_busy`` is high
   again in cycle X+3. This holds for a request that will complete with an
   error too, because its tag is allocated in the same way.
4. Any four consecutive clear cycles that hold X+2 would have to hold X or
   X+3. The flush is therefore never sent sooner, and the walk is the same.

The case occurred 655 times in the runs, mostly as the walker's own flush
passing the input register, and never while the walker waited for a drain.

Partition mutant 91 (``stack_alive`` stuck at 1 in the abort output)
takes an abort in a cycle where the core side sees the stack side in reset
again.

1. The abort pick is made only while the core side sees the stack side run,
   so the mutant acts only when that view lasts one cycle, that is when
   ``rst_stk_n`` falls again within about a core cycle of it.
2. The mutant then pulses ``flush_abort`` at once, and the walker sends the
   flush again. If the new flush reaches the port while the stack side is
   still in reset (at least 16 cycles), it is doomed like the one that it
   replaces. If it reaches the port later, it goes straight to the stack.
3. When the stack side runs again, the unmutated port aborts the one doomed
   flush and the walker sends it to the stack. Either way the stack gets
   the flush once after the reset, and only its response ends the group.

Only the timing differs. The ``reset_stack`` run drives the case seven
times, and with the mutant on, the flush after the last release reached
stack 0 19 cycles after it in place of 20, with every check passing. The
interface document gives no latency for that flush, so the bench does not
check one. Bench-2 reached the same conclusion.

Top mutant 7 (``'!retired[candidate]' stuck at 1`` in the new stack of
entry 8 of a table word) takes the seventh stack of a group's order
whether or not it is retired. The term decides only when the first six
stacks of the order are retired, and it changes the result only when the
seventh is retired too. You therefore need six stacks retired and a walk of
the seventh that lands a group of that entry, such as group ``0x008``.

1. The cheapest order found by counting every group's moves is 0, 3, 1, 6,
   7 and 4, then 2, which leaves stack 5. Its six walks move 512, 640, 640,
   896, 896 and 1,280 groups (4,864 in all).
2. A walk takes about 88 ns a group, so the six walks alone take about
   430 us, against 98.0 us for all eleven runs of the bench.

The scratch run ``retire_six`` did this with no traffic during the walks. It
simulated 431.26 us and passed without the mutant in 50.2 s. With mutant 7
it failed when requests to group ``0x008`` reached the retiring stack::

    ERROR at 431117.188 ns: request for group 008 reached stack 2 after the group's flush
    BENCH FAIL: 16 errors

This is a real gap, but no run that fits the bench's 30 s can reach it.

The case is now kept in the testbench as ``retire_six`` and runs on the
design's RTL as ``make retire-six``, in CI and after sign-off beside the
latency check, outside the sign-off runs. It retires stacks 0, 3, 1, 6, 7
and 4 without traffic and with stacks that answer at once. It then retires
stack 2 under traffic, half of it to lines of every group of table entry 8,
and holds the flush of group ``0x008`` while 24 requests to it park. Traffic
goes on after the walk, when only stack 5 is left. The reference model
checks every response and the stack of every command.

The runs of the case on commit ``b4655d0``, one at a time with four
threads:

================================================== ========= ==== ============================
RTL                                                Simulated Time Result
================================================== ========= ==== ============================
As in the design description (``make retire-six``) 535.89 us 21 s ``BENCH PASS``
Mutant 7, the seventh step of entry 8's new map    543.08 us 23 s ``BENCH FAIL: 7295 errors``
Entry 8's new map fed an empty retired mask        532.05 us 19 s ``BENCH FAIL: 30120 errors``
================================================== ========= ==== ============================

The mutant 7 copy holds ``!retired[candidate]`` at 1 in the seventh step of
the order only, in entry 8 of the new map. It passed all eleven sign-off runs
in the simulator, as mutant 7 does in the draw, and failed the new case
at::

    ERROR at 353642.188 ns: request for group 008 reached stack 2 after the group landed on stack 5
    BENCH FAIL: 7295 errors

The parked requests replayed to stack 5, and later requests to the group
and to group ``0x048`` reached stack 2. The make target fails on the same
copy (``retire-six: FAILED``, make exit 2).

The copy that feeds entry 8's new map an empty mask holds the term at 1 in
every step, which is a larger change than mutant 7. It failed from the first
request after the six walks (``request for group 378 reached retired stack
0``), and the sign-off run ``retire`` fails on it too (``request for group
018 reached stack 0 after the group's flush``), so it does not stand for
mutant 7.

The sign-off's draw still counts mutant 7 as a survivor, because
``retire_six`` is not one of its runs. The draw and the tables below are
unchanged. ``make latency`` and ``make refusal-last`` passed after the
change (``refusal-last``, 433.67 us simulated, 13 s), and the ECO patch
still applies to the bench. The case was not run in the sign-off bench's
simulator, where a lint of the bench gave no error.

Top mutant 8 (the reset value of ``second_valid`` stuck at 1) keeps the
second dispatch stage's valid high during a core reset.

1. The only reader of ``second_valid`` is ``drain_pending``, and the only
   reader of that is the walker's drain wait.
2. The walker and dispatch share the synchronized core reset and the core
   clock. Under that reset the walker is held in its start state, and at
   the first edge after the release ``second_valid`` takes the first stage's
   valid, which the reset has cleared.
3. The walker then waits eight cycles, reloads the walk state from the
   register domain and fills the 256 table words before any drain wait,
   which came 304 cycles or more after the release in the runs.
4. In test mode the reset synchronizer is held released, so the reset value
   is never loaded.

The mutant therefore changes no output under any input. The mutation
check's proof did not settle it within its minute, which leaves it a
survivor.

Top mutant 99 (``u_port3.u_core_up_sync.meta`` stuck at 1) lets port 3's
stack side see the core side run one stack clock edge early after
``rst_core_n`` rises. It still falls at once, because the output register
is cleared with the reset pin.

1. In that edge the read sides of the command and write-data FIFOs and the
   write side of the response FIFO are still in reset, because their reset
   synchronizers release on the second stack edge. No command, beat or
   response moves.
2. Every tag outstanding at the controller was marked stale during the
   reset, which lasts at least 16 cycles, and a command still on the pins
   stays stale until the next FIFO read, so no stale marking is missed.
3. During any overlap of the two resets the core side's rate toggle is
   cleared, so the stack side's reset value of its taken toggle is the same.
4. What is left is the clean report, which can reach the core side one
   stack edge early. It only releases the port's four credits, which no
   request can use until the fabric opens after the table fill (282 to 286
   cycles) and no flush before the walker's first drain wait.

Outside test mode the mutant therefore changes no output. In test mode a
``rst_core_n`` pulse would clear the synchronizer, but the capture procedure
of the interface document keeps every reset pin high.

Draw before and after
---------------------

The runs after this change read the same inputs as those before, as their
reports' input hashes show, and drew the same mutants. Seven mutants of
the two draws moved between caught and hung, which both count as caught.

====== ========== ==================================== ======== ======== ====================
Level  Number     Place                                Before   After    Run that catches it
====== ========== ==================================== ======== ======== ====================
port   14         ``ssu_port_tracker.sv:146``          survived survived none (weakness)
port   29         ``ssu_port_ingress.sv:224``          survived survived none (weakness)
port   91         ``ssu_port_tracker.sv:176``          survived survived none (weakness)
top    7          ``ssu_stack_map.sv:21``              survived survived none in 30 s
                                                                         (weakness)
top    8          ``ssu_dispatch.sv:227``              survived survived none (weakness)
top    99         ``ssu_sync_reset.sv:15``             survived survived none (weakness)
====== ========== ==================================== ======== ======== ====================

============================ ================ ================
Configuration                Before           After
============================ ================ ================
``ssu_port``, every kind     93.3% (28 of 30) 93.3% (28 of 30)
``ssu_port``, control        95% (19 of 20)   95% (19 of 20)
``mayfly_ssu``, every kind   93.3% (28 of 30) 93.3% (28 of 30)
``mayfly_ssu``, control      95% (19 of 20)   95% (19 of 20)
============================ ================ ================

In the top's draw of every kind, mutant 26 (the remap RAM's enable, which
changes only its idle pins) was set aside by rule and replaced by mutant 30,
as in release-3.

Bench runs and coverage
-----------------------

Every plain run passes at both levels, as before. Coverage is unchanged,
with 99.3% of lines and 99.0% of branches in the partition and 99.5% and
98.7% in the top. The eleven runs took 21.7 s in all in the partition's run
after this change and 22.3 s in the top's, against the 30 s of the design
description.

============================ ========= ======================
Run                          Simulated Time, partition / top
============================ ========= ======================
``workload``                 6.96 us   2.51 s / 2.46 s
``retire``                   5.00 us   1.67 s / 1.81 s
``reset_core``               5.56 us   1.99 s / 2.55 s
``reset_stack``              7.15 us   1.99 s / 2.11 s
``reset_reg``                2.32 us   0.66 s / 0.71 s
``rate``                     4.65 us   1.92 s / 1.47 s
``hold_full``                2.65 us   0.63 s / 0.64 s
``retire_core_reset``        50.41 us  7.30 s / 7.52 s
``registers``                2.50 us   0.83 s / 0.81 s
``random``, seed 1           4.86 us   1.60 s / 1.57 s
``capture``                  5.97 us   0.59 s / 0.65 s
============================ ========= ======================

Not checked
-----------

The partition's own pins, where mutants 14, 29 and 91 do show, are only
reached through the top, so ``drain_busy`` and ``flush_abort`` of a port are
not checked against the port partition boundary section of the interface
document. A bench of the partition alone could check them, but the sign-off
command does not count such a bench at a release. Capture with a reset pin
pulse was not simulated, since the interface document gives no outcome for
it.
