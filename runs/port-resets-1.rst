Port resets across domains and the stack command register
=========================================================

Runs: ``signoff run signoff/ssu_port.toml --only crossings``, with the
crossing entries of commit ``de6865d``, on two partition layouts, each
built with ``make`` up to ``final.odb`` at 4 place-and-route threads. The
first was built from the synthesized netlist of commit ``683dfea``
(``build/layout-base``) and the second from that of commit ``e78ecfd``
(``build/layout``). ``make latency`` ran on commit ``7c07834`` and on a copy
of it whose stack command register loads on ``command_take`` as before.

Neither fault can be seen in a simulation without delays, so each has a
check of its own here.

Cause
-----

The raw core reset cleared ``u_core_up_sync`` and the stack-side reset
synchronizers of the command and write-data FIFOs at once. Both feed
``real_ready`` and ``data_load`` of the stack side, which kept running, so
the reset reached its write beat registers at an instant unrelated to the
stack clock. The raw stack reset reached the core side in the same way,
through ``u_stack_alive_sync``, the rate status synchronizers and the
core-side reset synchronizer of the read-data FIFO.

The stack command register loaded the entry at the FIFO's read address on
every stack edge on which it was free. With the FIFO empty that entry is the
one that the core side writes on every core edge with space.

Fix
---

Each side now sees the other side's reset only through a plain synchronizer
of that side's released reset: ``u_core_up_sync`` carries ``core_rst_n``
into the stack clock and ``u_stack_alive_sync`` carries ``stack_rst_n``
into the core clock. Each FIFO side is reset by its own domain's reset
together with that view, so the FIFOs no longer have reset synchronizers of
their own. The rate status synchronizers into the core side have no reset.
The command register loads only on ``command_read_enable``, the pop of a
word that the synchronized write pointer has passed.

Checks
------

The reset crossing entry of ``signoff/ssu_port.toml`` lists in ``to`` the
registers that each raw reset may reach: the two reset synchronizers and
the rate mux's branch enable synchronizers. Any other register that a raw
reset reaches is then an unlisted crossing. On the layout of ``683dfea`` the
check failed::

    FAIL  crossings    10 of 13 items passed, 50 s
            fail unlisted/func_full: 36 crossings with no [[crossing]] entry:
            rst_core_n (asynchronous) to u_wr_fifo.u_read_reset_sync.meta (clk_stk_full), ...

The same 36 were listed in ``func_reduced``. Twenty of them cross into the
other side's clock (table below). The other 16 are registers of the reset's
own side, among them ``u_stack_clean_sync`` and ``u_rate_ack_sync``, which a
reset pin that falls in test mode also cleared. On the layout of
``e78ecfd``::

    PASS  crossings    13 of 13 items passed, 45 s

A new assertion in ``rtl/port/ssu_port_stack.sv`` requires the command
registers to change only on the edge after a pop. On the copy with the old
load enable, ``make latency`` failed with 32 failures of that assertion,
the first at 54.8 ns in ``u_port3.u_stack``. It passes on ``7c07834`` and on
every later commit, in every own check and in the bench.

===================================================== =============================== ==============
Item                                                  ``683dfea``                     ``e78ecfd``
===================================================== =============================== ==============
Stack-clock registers that the raw core reset reaches 8: ``u_core_up_sync`` and three none
                                                      FIFO reset synchronizers
Core-clock registers that the raw stack reset reaches 12: ``u_stack_alive_sync``, the none
                                                      rate busy and status
                                                      synchronizers and three FIFO
                                                      reset synchronizers
Crossings check with the listed reset entry           FAIL, 36 unlisted               PASS, 13 of 13
Command register assertion in ``make latency``        32 failures (old enable)        none
Worst setup slack, flow's final report                +8.79 ps                        +5.19 ps
===================================================== =============================== ==============

Not checked
-----------

The crossings check judges which registers a raw reset reaches, not what
the cones behind the synchronizers do with it, and no simulation with delays
ran for either fault. It also passed the old command register as a qualified
crossing, so it does not show the second fault, which the assertion does.
The assertion covers the command register only. The write beat and
response fetch registers load from their FIFOs only with a valid word, as
read in the RTL. The layouts ran at 4 threads rather than the flow's 8, no
sign-off of either level was run, and the top was not laid out, so the
top's crossing entries were not run against the new RTL.
