Testbench of the port partition
===============================

Runs: ``signoff run signoff/ssu_port.toml -j 4 --only design,bench,coverage,mutants``
on commit ``58ab54b`` before this change (``build/signoff/port-before``) and
on commit ``345a992`` with the new testbench (``build/signoff/port-mut``).
Both drew the same 30 mutants of every kind and 20 of control logic, with
the survivors 14, 29 and 91 that bench-4 lists.

Three mutants of the partition survived bench-4 because the top's testbench
sees a port only through the top's pins. Two of them show at the
partition's own pins, which the port partition boundary section of the
interface document defines. The partition now has a testbench of its own,
``ssu_port_tb`` in ``tb/port/ssu_port_tb.sv``, which drives the core-side
requests and the drain queries as dispatch and the walker do, and answers
as a stack controller. It is registered in the partition's sign-off
configuration as an extra bench, so that it counts for coverage and
mutants. The sign-off command does not count it at a release, where the
top's testbench alone binds.

Testbench
---------

The bench instantiates the partition once as ``dut``, with each clock at the
period of the design description (``clk_core`` 1.0 ns, ``clk_stk_full``
1.25 ns, ``clk_stk_red`` 1.6667 ns, ``clk_scan`` 10 ns). Every run holds
``rst_core_n`` and ``rst_stk_n`` low for 24 cycles, releases them and
requires four ``core_req_credit`` pulses. Requests are sent only against
credits, as two beats on consecutive cycles.

The stack controller of the top's testbench was not reused. It checks every
command against the top's reference model, which needs the fabric's view of
each request, and it chooses its latencies at random where these cases must
hold a command or a response. The bench has a small controller of its own
that executes commands in order and can refuse commands, hold flushes or
hold every response. It drops everything at ``rst_stk_n``, as a controller
reset does.

Two checks run in every cycle of every run:

* ``drain_busy`` seen in cycle N answers the ``drain_group`` driven in cycle
  N-2. It must be high when a request to that group had its first beat
  driven in cycle N-2 or before and no response beat, ``flush_done`` or
  ``flush_abort`` of it had shown by cycle N-1. It must be low when no
  request to the group was in the port from one cycle earlier to one cycle
  later. The cycles between are not judged.
* Every response must match an outstanding ID, with two beats and the
  controller's data for a read, one beat with zero data for a write, and
  ``err``, ``last`` and zero data for a request outstanding at a stack reset
  or sent during one. A ``flush_abort`` must belong to a flush that a stack
  reset dropped, and must not show while ``rst_stk_n`` has been low at both
  of the last two core edges. A dropped flush must not end with
  ``flush_done``.

=============== ================================================================
Run             Case
=============== ================================================================
``drain``       Eight single requests with the query held on their group, so
                that each first beat passes the input register with the query
                on it. Then 24 requests to two groups while the query switches
                every cycle among them and a third group. Then eleven requests
                against a controller that refuses commands, which fills the
                command FIFO and the input buffer, three requests held at the
                controller (the tracker), and one flush.
``stack_reset`` Six requests, then 16 held at the controller, in the command
                FIFO and in the input buffer when ``rst_stk_n`` falls, with
                ``core_rsp_ready`` low so that the error responses wait. Two
                more are sent during the reset. Four new requests are served
                after the release while the error responses still wait. All 18
                must end with ``err``, and ``drain_busy`` must stay high for the
                group until the last of them shows. A second reset drops six
                more, and eight requests after it complete normally.
``flush_abort`` A flush held at the controller when the stack side is reset, and
                a flush sent while it is in reset. Then 40 times: a flush sent
                during a reset, a release, and a second reset 2.00 to 11.75 ns
                after it in steps of 0.25 ns, from the same phase of both
                clocks. Each of the 42 flushes must end with one
                ``flush_abort``, and a last flush with ``flush_done``.
=============== ================================================================

Draw before and after
---------------------

The two runs read the same RTL and drew the same 50 mutants. Mutants 29 and
91 are now caught, each by a run of the new bench, and no mutant went from
caught to survived. Mutants 0 and 12 moved between caught and hung, which
both count as caught.

====== ========== ==================================== ======== ======== ================================
Level  Number     Place                                Before   After    Run that catches it
====== ========== ==================================== ======== ======== ================================
port   14         ``ssu_port_tracker.sv:146``          survived survived none (weakness)
port   29         ``ssu_port_ingress.sv:224``          survived caught   ``ssu_port_tb.test=stack_reset``
port   91         ``ssu_port_tracker.sv:176``          survived caught   ``ssu_port_tb.test=flush_abort``
====== ========== ==================================== ======== ======== ================================

============================ ================ ================
Configuration                Before           After
============================ ================ ================
``ssu_port``, every kind     93.3% (28 of 30) 96.7% (29 of 30)
``ssu_port``, control        95% (19 of 20)   100% (20 of 20)
============================ ================ ================

At a release only the top's testbench binds, and the sign-off command notes
93.3% and 95.0% for it alone, as before.

Mutant 29 drops the input register from the match. Every run starts with a
request sent while the query is on its group, and the mutant fails there::

    126.000 ns: drain_busy low for group 4c3 queried in cycle 124 with a request to it in the port

Mutant 91 takes an abort in the one core cycle after the core side first
sees the stack side run, when ``rst_stk_n`` has fallen again in that cycle.
The sweep reaches that cycle with the second reset 4.50 ns after the
release::

    987.000 ns: flush_abort for group 351 while the stack side is in reset

The other checks were each seen to fail once on a scratch copy of the RTL,
changed by hand and not kept. ``drain_busy`` held high failed the low
check. An error response with ``err`` low failed ``stack_reset``. The first
half of a read written into the upper half of the beat failed the read data
check in ``drain`` and ``stack_reset``. An abort that also pulsed
``flush_done`` failed ``flush_abort``. Three grants after reset in place of
four failed the credit check in every run.

Mutant 14
---------

Partition mutant 14 (``'!doomed_q[i]' stuck at 1`` in the tracker's lookup)
still survives. The new runs drive every case that the specification gives
around it, and none can show it at the partition's pins.

1. The term decides only whether a response beat taken from the response
   FIFO names a live entry. It takes no part in ``drain_busy``, which looks
   at busy entries, the input register and the input buffer, nor in the
   choice of error responses and aborts.
2. An entry is marked only in a core cycle where the core side sees the
   stack side in reset, and outside test mode only ``rst_stk_n`` brings
   that view.
3. ``rst_stk_n`` resets the reset synchronizers of both sides of the
   response FIFO at once, so the FIFO offers no beat from the instant it
   falls. The fetch and lookup stages are cleared at the first core edge
   that sees the stack side in reset, which is the edge that marks the
   entries, so every lookup before it used entries not yet marked.
4. The stack side is cleared by the same reset and passes on only responses
   to tags that it has issued since.
5. The core side writes a command only while it sees the stack side run,
   and only with a free tag. A marked entry stays busy until its error
   response or abort, so no command with its tag reaches the stack side,
   and no response to it can come. The ``stack_reset`` run serves four new
   requests while 18 marked entries wait, and passes with the mutant on.
6. In test mode the reset synchronizers are held released, so a pulse on
   ``rst_stk_n`` marks the entries while the FIFOs and the stack side keep
   their commands. Only there can a response name a marked entry. The
   section Scan and test of the interface document keeps every reset pin
   high in capture and gives no outcome for such a pulse. Its statement
   that the registers behind a synchronizer keep their state would, if
   anything, ask for the real response, which the unmutated RTL, as read,
   does not give either. No check taken from the document can therefore
   tell the two apart.

Mutant 14 therefore stays a listed weakness, as in bench-2 and bench-4.

Bench runs and coverage
-----------------------

All runs pass with no mutant, in Verilator under the sign-off command and
in the project's simulator with four-state values. Coverage of the
partition is unchanged at 99.3% of lines and 99.0% of branches, the same
with and without the new runs. The times below are Verilator's, from the
plain runs of ``build/signoff/port-mut``. The three new runs add 0.05 s to
the 23.6 s of the top's eleven.

=================== ========= ========
Run                 Simulated Time
=================== ========= ========
``drain``           1.51 us   0.013 s
``stack_reset``     0.58 us   0.006 s
``flush_abort``     3.08 us   0.028 s
=================== ========= ========

Not checked
-----------

Gate-level simulation of the new bench was not run, because no layout of the
partition was in the build folder (``build/layout/ssu_port/final.def``). It
is left to the partition's full sign-off run. Mutant 14 survives, for the
reasons above.

The bench does not drive a rate change, a core reset after the first, or
test mode, and it does not check write data or strobes at the stack pins.
These stay with the top's testbench. CI runs only the top's configuration,
so the new bench does not run in CI.
