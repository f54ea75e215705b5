Mayfly-SSU interface
====================

Mayfly-SSU takes 64-byte line requests from the column router on a fabric
request channel, steers each line to one of eight HBM3 stacks and returns one
response for every request. This page gives everything that can be seen at the
ports of the block and of its port partition, and at the registers. You can
verify the block from it alone. Times are in ``clk_core`` cycles unless a
clock is named.

Conventions
-----------

Every channel is valid/ready: a beat is transferred at a rising edge of its
clock where both valid and ready are high. Once valid is high the sender keeps
it and the beat's fields stable until the transfer. Ready can change at any
time. Every reset is active low, is asserted asynchronously and is released
synchronously inside the block. A valid or ready output of the block is low
from the instant its domain's reset is asserted until the reset has been
released. Every other control output (``last``, ``err``, ``rate``, ``ack``) is known
once its domain's reset has acted. ``reg_rdata`` is only valid while
``reg_ack`` is high.

A line address (``addr``) names one 64-byte line. Its set group is the XOR
fold of the address to 12 bits::

    group = addr[11:0] ^ addr[23:12] ^ addr[35:24] ^ {6'b0, addr[41:36]}

The default stack of a group is ``group[2:0]``. Each group has a fixed order of
the eight stacks, ``(group[2:0] + k * (2 * group[4:3] + 1)) mod 8`` for
``k = 0 .. 7``. With a retired mask ``M``, the group maps to the first stack in
its order whose bit in ``M`` is clear. Retiring a second stack therefore moves
only the groups that were on it.

Top-level ports
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

============================== ===== ================= =====================================================
Port                           Dir   Clock             Description
============================== ===== ================= =====================================================
``clk_core``                   in                      1.0 GHz core clock
``clk_stk_full_0`` .. ``_7``   in                      800 MHz clock of stack N at full rate
``clk_stk_red_0`` .. ``_7``    in                      600 MHz clock of stack N at reduced rate
``clk_reg``                    in                      200 MHz register port clock
``clk_scan``                   in                      100 MHz scan clock, for shift and capture
``rst_core_n``                 in    async             core domain reset
``rst_stk_n_0`` .. ``_7``      in    async             stack side reset of port N
``rst_reg_n``                  in    async             register domain reset
============================== ===== ================= =====================================================

The two clocks of stack N come from the same controller. Each is asynchronous
to ``clk_core``, to ``clk_reg`` and to the clocks of every other stack. Only one
of the two runs port N at a time, as ``stkN_rate`` shows. Outside test mode the
other may stop, but both must run while ``rst_stk_n_N`` is low, and from a
``RATE_SEL`` write that changes port N until ``RATE_STATUS`` shows the change
done.

Fabric request
~~~~~~~~~~~~~~

======================== ===== ==========================================================
Port                     Dir   Description
======================== ===== ==========================================================
``fab_req_valid``        in    beat valid
``fab_req_ready``        out   beat accepted
``fab_req_write``        in    1 for a write, 0 for a read (first beat)
``fab_req_addr[41:0]``   in    line address (first beat)
``fab_req_id[11:0]``     in    request ID, returned with the response (first beat)
``fab_req_data[255:0]``  in    bytes 0 to 31 (first beat) or 32 to 63 (second beat)
``fab_req_be[31:0]``     in    byte enables of the same bytes
``fab_req_last``         in    0 on the first beat, 1 on the second
======================== ===== ==========================================================

Every request, read or write, is two beats. The first beat carries the address,
ID, operation and bytes 0 to 31 with their enables, and the second carries
bytes 32 to 63. Data and enables of a read are ignored. The slice accepts one
request every two cycles when nothing stalls it, which is the channel's rate.
During a walk each flush takes the dispatch slot of one request.

Ingress takes the beat after a first beat as the second beat whatever its
``fab_req_last`` says. When it expects a first beat, it accepts and discards
any beat with ``fab_req_last`` high, so the second beat of a request whose first
beat was lost to a core reset is dropped and never starts a request.

``fab_req_ready`` is low during ``rst_core_n``, while the walker fetches the
retirement state from the register domain and fills the remap table after it
(about 290 cycles with ``clk_reg`` at 5 ns), and whenever the pipeline behind
ingress is stalled.

Fabric response
~~~~~~~~~~~~~~~

======================== ===== ==========================================================
Port                     Dir   Description
======================== ===== ==========================================================
``fab_rsp_valid``        out   beat valid
``fab_rsp_ready``        in    beat accepted
``fab_rsp_id[11:0]``     out   ID of the request
``fab_rsp_data[255:0]``  out   read data, bytes 0 to 31 then 32 to 63
``fab_rsp_last``         out   last beat of the response
``fab_rsp_err``          out   the request was dropped by a stack-side reset
======================== ===== ==========================================================

Every request accepted by the slice gets exactly one response, except those
dropped by ``rst_core_n``, which get none. The response has these forms:

============================ ======= ============================================
Request outcome              Beats   Fields
============================ ======= ============================================
read                         2       data bytes 0 to 31, then 32 to 63; ``last`` on the second
write                        1       data zero, ``last`` high
dropped by ``rst_stk_n_N``   1       data zero, ``last`` and ``err`` high
============================ ======= ============================================

The two beats of a read are never separated by another response. Responses to
different requests come back in any order, so the fabric matches them by ID.
The slice does not require IDs to be unique.

Stack port N (N = 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~

All ``stkN_`` signals are synchronous to the clock that ``stkN_rate`` selects,
referenced to that clock at the block pin.

=========================== ===== ==========================================================
Port                        Dir   Description
=========================== ===== ==========================================================
``stkN_cmd_valid``          out   command valid
``stkN_cmd_ready``          in    command accepted
``stkN_cmd_op[1:0]``        out   0 read, 1 write, 2 flush group
``stkN_cmd_addr[41:0]``     out   line address; for a flush the group in bits 11:0, the rest zero
``stkN_cmd_tag[4:0]``       out   tag, returned with the response
``stkN_wr_valid``           out   write beat valid
``stkN_wr_ready``           in    write beat accepted
``stkN_wr_data[127:0]``     out   16 bytes of write data, lowest bytes first
``stkN_wr_strb[15:0]``      out   byte strobes
``stkN_wr_last``            out   fourth beat of a write
``stkN_rsp_valid``          in    response beat valid
``stkN_rsp_ready``          out   response beat accepted
``stkN_rsp_tag[4:0]``       in    tag of the command
``stkN_rsp_data[127:0]``    in    16 bytes of read data, lowest bytes first
``stkN_rsp_last``           in    last beat of the response
``stkN_rate``               out   0 full rate (800 MHz), 1 reduced rate (600 MHz)
``stkN_rate_ack``           in    the controller's interface runs at the rate of ``stkN_rate``
=========================== ===== ==========================================================

A write command is followed, in command order, by four write beats (bytes 0 to
15, 16 to 31, 32 to 47, 48 to 63) with ``wr_last`` on the fourth. The port
presents a write's beats only after the controller has accepted its command.
A read gets a response of four beats, lowest bytes first, with ``rsp_last`` on
the fourth. A write and a flush get a response of one beat with ``rsp_last``
high and data that is ignored. A flush's response means that the controller has
written back every modified line of the group to far memory. The beats of one
response are contiguous. Responses to different tags can come in any order.
At most 32 commands are outstanding on a port, one for each tag.

The controller is expected to execute commands to one line in the order it
accepts them. The slice relies on this for read-after-write order. A flush is
sent only when no earlier request to its group is outstanding on the port, so
the controller may order a flush freely against its other commands. A write
that completes with ``fab_rsp_err`` may or may not have been written. A
controller reset drops the commands that it has accepted and not answered,
and what happens to its modified lines is the controller's own matter.

Register port
~~~~~~~~~~~~~

======================== ===== ==========================================================
Port                     Dir   Description
======================== ===== ==========================================================
``reg_req``              in    request
``reg_ack``              out   acknowledge
``reg_write``            in    1 for a write
``reg_addr[15:0]``       in    byte address of a 32-bit register
``reg_wdata[31:0]``      in    write data
``reg_rdata[31:0]``      out   read data, valid while ``reg_ack`` is high
======================== ===== ==========================================================

The handshake has four phases on ``clk_reg``. You raise ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block raises
``reg_ack`` when the access is done, you drop ``reg_req``, and the block drops
``reg_ack``. The inputs must stay stable while ``reg_req`` is high. An access
takes fewer than 16 ``clk_reg`` cycles, including the first access after
``rst_reg_n``, which waits while the registers reload. A read of an unused
address returns zero, and a write to one, or to a read-only register, has no
effect.

Scan and test
~~~~~~~~~~~~~

=================== ===== ==========================================================
Port                Dir   Description
=================== ===== ==========================================================
``scan_en``         in    in test mode, 1 to shift and 0 to capture
``test_mode``       in    every clock tree takes ``clk_scan``; resets are released
``scan_in[20:0]``   in    chain inputs
``scan_out[20:0]``  out   chain outputs
=================== ===== ==========================================================

Chain ``2N`` is the core side of port N, chain ``2N+1`` its stack side, chains 16
to 19 the top's core logic and chain 20 the register block. Both pins must be
low in functional use. The chains are stitched in the layout, so in the RTL
``scan_out`` is zero and only a netlist shifts.

While ``test_mode`` is high, every clock tree of the block runs on
``clk_scan``:

=================================== ======================================= ============
Tree                                Functional clock                        Test mode
=================================== ======================================= ============
Top core logic, core side of port N ``clk_core``                            ``clk_scan``
Register block                      ``clk_reg``                             ``clk_scan``
Stack side of port N                ``clk_stk_full_N`` or ``clk_stk_red_N``  ``clk_scan``
                                    through the rate mux
=================================== ======================================= ============

The functional clocks then reach no register of these trees and may run or
stop. Only the rate mux's branch enables stay on the stack clocks. With
``scan_en`` high the registers shift along their chains. With ``scan_en`` low
every register takes its functional next state at each rising edge of
``clk_scan`` (capture), so the block works as in functional use with all of
its domains on the one clock. Requests pass from the fabric through the
partitions to the stack ports and back, and the register port answers. Every
``stkN_`` signal and the register port are then synchronous to ``clk_scan``.

For capture to behave as in functional use, take the block into test mode and
out of it in this order:

1. With ``test_mode`` and ``scan_en`` low and the functional clocks running,
   reset the block as for functional use and wait until ``fab_req_ready`` is
   high.
2. Stop every functional clock low, and raise ``test_mode`` while ``clk_scan``
   is low.
3. Run ``clk_scan`` with ``scan_en`` low and every reset pin high. Drive the
   fabric, register and stack interfaces on ``clk_scan``, with each
   ``stkN_rate_ack`` kept at its ``stkN_rate``.
4. To return to functional use, stop ``clk_scan`` low, lower ``test_mode``
   and start the functional clocks. The block goes on from the state that
   capture left, and requests in flight complete. After a shift the state is
   arbitrary, so reset the block first.

The test clock muxes are not glitch-free, so ``test_mode`` must only change
while ``clk_scan`` and every functional clock are low. Every reset
synchronizer is held released while ``test_mode`` is high. A reset pin that
falls in test mode therefore still holds its domain's valid and ready outputs
low, but the registers behind its synchronizer keep their state and no table
fill starts, which is why the block is reset before test mode. No transfer
takes place while the pin holds its handshakes low, so requests in flight
complete once it rises. A port keeps the rate that it had when
``test_mode`` rose. Write no ``RATE_SEL`` in test mode. A rate change needs the
stack clocks for the rate mux's branch enables, and while they are stopped
the port shows the change in progress in ``RATE_STATUS`` and issues no
command. The change completes once the functional clocks run again.

Registers
---------

=========== ================ ====== ===========================================================
Offset      Name             Access Fields
=========== ================ ====== ===========================================================
``0x0000``  ``ID``           RO     ``0x4D53_0002`` (revision 2; ``0x4D53_0001`` in revision 1)
``0x0004``  ``RATE_SEL``     RW     [7:0] requested rate of port N (1 reduced)
``0x0008``  ``RATE_STATUS``  RO     [7:0] rate that port N runs at; [15:8] port N is taking a ``RATE_SEL`` write or changing rate
``0x0010``  ``RETIRE``       RW     write [2:0] stack and [31] start; read [2:0] the stack last started
``0x0014``  ``RETIRED``      RO     [7:0] retired stacks
``0x0018``  ``WALK_STATUS``  RO     [0] busy; [1] last retire command refused; [2] fabric open; [4:3] refusal reason; [27:16] current group
``0x001C``  ``WALK_MOVED``   RO     [12:0] groups moved by the current or last walk
=========== ================ ====== ===========================================================

Bits that the table does not name read 0 and are ignored on writes. An address
that is not a multiple of 4 is unused.

Every write to ``RATE_SEL`` is handed to every port, and a port whose bit
differs from the rate that it runs at or is changing to changes rate. The last
value written wins, also for writes during a change and during ``rst_core_n``,
which the ports take once the core side is out of reset. A port changes rate
only when told to, so ``RATE_SEL`` after a register reset reads the rates that
the ports run at.
After ``rst_stk_n_N`` port N runs at full rate and ``RATE_SEL`` keeps its bit,
so writing the same value again starts the change again. A change that
reaches port N while ``rst_stk_n_N`` is low may be lost in the same way.
``RATE_STATUS`` follows the ports within about 20 ``clk_reg`` cycles.

A write to ``RETIRE`` with bit 31 set retires the stack in bits 2:0. It is
refused, with ``WALK_STATUS[1]`` set and nothing else changed, when a walk is
busy, when the stack is already retired, or when it is the last stack that is
not retired. An accepted command clears ``WALK_STATUS[1]`` and sets ``busy``
until every group that mapped to the stack has moved. The stack's bit in
``RETIRED`` is set when the walk ends. A write to ``RETIRE`` with bit 31 clear
has no effect. ``RETIRE`` reads the stack of the pending or last command, and
0 before any. ``WALK_STATUS[27:16]`` is the group that the walk has reached
(every lower group has moved), up to 20 ``clk_reg`` cycles late, so right after
an accepted ``RETIRE`` it can still read the last walk's ``0xFFF`` with
``busy`` set. It reads 0 before any walk and ``0xFFF`` once a walk has ended.
``WALK_STATUS[2]`` is low during ``rst_core_n`` and the table fill.
``WALK_MOVED`` belongs to the walk's progress and is reloaded with it after
``rst_reg_n``.

``WALK_STATUS[4:3]`` gives the reason for the last refusal:

====== =====================================================
Code   Reason
====== =====================================================
0      no refusal since reset, or the last command was accepted
1      a walk was busy
2      the stack was already retired
3      the stack is the last one that is not retired
====== =====================================================

Where more than one reason holds, the field gives the lowest code. The field
is written together with ``WALK_STATUS[1]``, by every write to ``RETIRE`` with
bit 31 set, and both read 0 after ``rst_reg_n``. ``rst_core_n`` and
``rst_stk_n_N`` leave both unchanged. Revision 1 of the block (release 1.2,
``ID`` ``0x4D53_0001``) has no reason field, and its bits 4:3 read 0.

Operation
---------

Request path
~~~~~~~~~~~~

A request's first beat is registered at the pins (edge 1). Its group addresses
the remap table (edge 2). From the table's registered read data the hold check
decides in one cycle whether the request is dispatched or parked, and which
port it goes to (edge 3). Two dispatch stages carry it along the south leg
(edges 4 and 5). The partition registers it (edge 6) and writes the command
and the first write-data entry into its FIFOs (edge 7) and the second entry at
edge 8. A request with no contention is therefore in its port's FIFOs 8 cycles
after its first beat is at the pins.

The remap table holds 4 bits for each group: the stack in bits 2:0 and the
moving bit in bit 3. After ``rst_core_n`` it is filled from the retired mask
and the walk's progress before ``fab_req_ready`` rises.

Group moves
~~~~~~~~~~~

A retirement of stack S visits every group that maps to S, in ascending group
order, one group at a time. For each group G:

1. The walker sets G's moving bit. A request to G that reaches the hold check
   from then on is parked in the hold buffer, in arrival order.
2. The walker waits until no request to G is between the hold check and the
   partitions and the old port reports ``drain_busy`` low for G, sampled after
   the query's round trip.
3. It sends a flush command for G to the old port and waits for the port's
   ``flush_done``. If the port reports ``flush_abort`` instead, the walker
   keeps G moving and sends the flush again.
4. It records G as moved in the register domain's copy of the walk state and
   waits for that copy's acknowledgement.
5. It writes G's entry with its new stack and the moving bit clear.
6. It replays the held requests to the new stack, oldest first. Until the hold
   buffer is empty, new requests to G wait at the hold check, and replay has
   priority at the first dispatch stage. G stays in replay until its last held
   request has been accepted there. The group counts as in replay from the
   cycle of the landing write itself, so a request whose hold check falls in
   that cycle waits too. When replay and the hold check want a credit for the
   same port in one cycle, replay gets it.

The walker starts the next group only when the hold buffer is empty and the
last replayed request has been accepted by the first dispatch stage. The hold
buffer holds 64 requests. When it is full, a request to the moving group waits
at the hold check, and so do the requests behind it.

Outcome where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ===========================================================
Case                                         Outcome
============================================ ===========================================================
Two requests to one line                     Issued to the stack in arrival order. A read after a write returns the write's data.
Requests to one group during its move        Those past the hold check before the moving bit go to the old stack and finish before the flush. Later ones are parked and replayed to the new stack in arrival order.
Replay against new traffic to the group      Every held request is dispatched before any newer request to the group.
New traffic to other groups during a move    Not held. It passes parked requests freely.
Walker write against a request's table read  A request that reads the word in the cycle of a walker write, or stalls at the hold check across one, uses the written entry.
Flush against outstanding requests           The flush reaches the old stack after every earlier request to the group that went there.
Responses from different ports               Merged in any order. A read's two beats stay together.
Responses on one port                        In the order that the stack returns them.
Requests to a port whose stack side is reset Completed at once with ``fab_rsp_err``.
============================================ ===========================================================

Rate changes
~~~~~~~~~~~~

A rate change of port N is an event that the register block sends to the
port. The port stops issuing commands, sends the write beats that it owes,
waits until no command is outstanding, and then switches its stack clock to
the other source through its glitch-free mux. On the new clock it drives
``stkN_rate`` from the mux's branch enables and keeps ``stkN_cmd_valid``,
``stkN_wr_valid`` and ``stkN_rsp_ready`` low until ``stkN_rate_ack`` equals
``stkN_rate``. It then resumes. Requests wait in the FIFOs and under credits
meanwhile, so none is lost. The mux's output has no pulse shorter than half a
period of the faster clock (625 ps).

Resets
~~~~~~

Each reset acts on its own domain. A reset of one domain alone has these
effects.

``rst_core_n``
   ``fab_req_ready`` falls at once. Ingress, the remap pipeline, the hold
   buffer, dispatch, the response merge and the partitions' core sides are
   cleared, and requests inside them are dropped with no response. Each
   partition's FIFOs are emptied on both sides. The stack side keeps its count
   of write beats owed for every command that the controller has accepted, and
   sends each owed beat with zero strobes, so that the controller sees every
   write completed. A command or write beat already on the stack pins when the
   reset arrives stays there, unchanged, until the controller takes it, as the
   valid/ready rule requires. The stack side sees the reset through a
   synchronizer on its own clock, up to three stack clock edges after
   ``rst_core_n`` falls. A command or write beat that it takes from its FIFOs
   before then is sent as usual, the beat with the write's data and strobes,
   and every later beat of the writes accepted before the reset carries zero
   strobes. It drops responses to tags issued before the reset.
   Dispatch's credit counts restart at zero, and each partition grants its
   credits only when no tag issued before the reset is outstanding and no
   write beat is owed, so no tag is reused while it is still at the
   controller, and no flush is sent before then. The walker reloads the
   retired mask, the retiring stack and the walk's progress from the register
   domain, the table is filled from them, and an interrupted walk resumes at
   its group. A group recorded as moved is filled with its new stack.
``rst_stk_n_N``
   Port N's stack side and FIFOs are cleared, ``stkN_rsp_ready`` and the other
   valid and ready outputs are low, and the port returns to full rate. Every
   request outstanding on port N, and each new one that reaches it while its
   stack side is in reset, completes with ``fab_rsp_err`` without waiting for
   the controller. The error response takes the normal response path, so it
   can reach the fabric after a later request to the same line has reached
   the stack. A flush
   outstanding on the port, or sent to it during the reset, ends with
   ``flush_abort`` once the stack side has left reset, and the walker sends it
   again. Only a real response of the controller produces ``flush_done``.
``rst_reg_n``
   ``reg_ack`` is low. The registers reload the rate of every port, the retired
   mask, the retiring stack and the walk's progress from the core domain and
   the ports, so no port changes rate and no retirement is lost.
   ``WALK_STATUS[1]`` and the refusal reason in ``WALK_STATUS[4:3]`` read 0
   until the next refusal.

While ``rst_core_n`` is held, register accesses are still acknowledged within
16 ``clk_reg`` cycles, and the walk registers read the last state that the
register domain holds. When ``rst_core_n`` and ``rst_reg_n`` are asserted
together, as at power-on, no domain holds the retirement state, and the slice
starts with no stack retired. To keep the retirement, either reset must be
asserted at least 20 ``clk_reg`` cycles (100 ns) after the other has risen,
because each domain reloads its copy from the other after its own reset.
Resets that overlap or come closer can leave the slice with no stack retired,
as at power-on. If they do, ``RETIRED`` reads 0, every group maps to its
default stack, and a read of a line written after a walk returns stale data
from the old stack.

Each reset must stay low for at least 16 ``clk_core`` cycles and for at least
4 edges of the stack clock that runs. Shorter resets can leave one side of a
FIFO out of reset before the other side's pointer reset has crossed.

The stack side of port N leaves reset on the second edge of its stack clock
after ``rst_stk_n_N`` rises. The core side sees this about three core cycles
later, and a request that reaches the port before then still completes with
``fab_rsp_err``. A request whose first beat is at the pins when
``rst_stk_n_N`` rises, or later, is served normally.

The first access after a reset ends is served normally: a request in the first
cycle that ``fab_req_ready`` is high, a register access in the first cycle
after ``rst_reg_n`` rises, and a command in the first stack clock cycle after
the stack side of port N has left reset.

Port partition boundary
-----------------------

The port partition ``ssu_port`` is hardened once and placed as ``u_port0`` to
``u_port7``. Its ports are listed here because its abstract is handed to chip
integration.

======================================= ===== ============ =====================================================
Port                                    Dir   Clock        Description
======================================= ===== ============ =====================================================
``clk_core``                            in                 core clock, ``clk_scan`` in test mode
``clk_stk_full``, ``clk_stk_red``       in                 the stack's two clocks
``clk_scan``                            in                 clock of the stack tree in test mode
``rst_core_n``, ``rst_stk_n``           in    async        raw resets, synchronized inside
``core_req_valid``                      in    ``clk_core`` beat for this port
``core_req_op[1:0]``                    in    ``clk_core`` 0 read, 1 write, 2 flush (first beat)
``core_req_addr[41:0]``                 in    ``clk_core`` line address, or the group for a flush (first beat)
``core_req_id[11:0]``                   in    ``clk_core`` fabric ID (first beat)
``core_req_group[11:0]``                in    ``clk_core`` set group (first beat)
``core_req_data[255:0]``                in    ``clk_core`` 32 bytes of write data
``core_req_be[31:0]``                   in    ``clk_core`` byte enables
``core_req_last``                       in    ``clk_core`` 0 on the first beat, 1 on the second
``core_req_credit``                     out   ``clk_core`` one input-buffer entry freed
``core_rsp_valid``                      out   ``clk_core`` response beat valid
``core_rsp_ready``                      in    ``clk_core`` response beat accepted
``core_rsp_id[11:0]``                   out   ``clk_core`` fabric ID
``core_rsp_data[255:0]``                out   ``clk_core`` read data
``core_rsp_last``                       out   ``clk_core`` last beat
``core_rsp_err``                        out   ``clk_core`` dropped by the stack-side reset
``drain_group[11:0]``                   in    ``clk_core`` group of the walker's drain query
``drain_busy``                          out   ``clk_core`` a request to that group is in the port
``flush_done``                          out   ``clk_core`` one-cycle pulse: the flush's response came
``flush_abort``                         out   ``clk_core`` one-cycle pulse: the flush was lost to a stack reset
``rate_set``                            in    ``clk_core`` one-cycle pulse: change to ``rate_target``
``rate_target``                         in    ``clk_core`` requested rate, stable with ``rate_set``
``rate_current``                        out   ``clk_core`` rate that the stack side runs at
``rate_busy``                           out   ``clk_core`` a rate change is in progress
``stk_*``                               both  stack        as ``stkN_*`` at the top
``scan_en``, ``test_mode``              in                 as at the top
``scan_in[1:0]``, ``scan_out[1:0]``     both  ``clk_scan`` chain 0 core side, chain 1 stack side
======================================= ===== ============ =====================================================

Dispatch sends every request as two beats on consecutive cycles, with
``core_req_valid`` high on both and only for the target port, and reads and
flushes too. The port's input buffer holds 4 requests. Dispatch sends a
request only with a credit for that port, and the port pulses
``core_req_credit`` once for each request that leaves its input buffer. After
``rst_core_n`` the credit counts are zero, and each port pulses
``core_req_credit`` four times once it can take requests. ``drain_busy`` is
registered and answers the ``drain_group`` of two cycles before. It is high
while a request to that group is in the input register, the input buffer, the
FIFOs or waiting for its response (the tracker), including a request waiting
for its error response. The walker takes the group as drained after four
consecutive cycles with ``drain_busy`` low and no request to the group in the
hold check's output or either dispatch stage.

A port returns the credit of a request when its command enters the command
FIFO and it takes the lowest free tag. A tag is free again, and its request no
longer counts in ``drain_busy``, once the last stack beat of its response has
been taken from the read-data FIFO, which for a read is before its second
``core_rsp`` beat leaves. A flush ends in ``flush_done`` or ``flush_abort`` and
gives no ``core_rsp`` beat. A write enters only with two free write-data
entries. A read's first response beat leaves only after all four stack beats
have arrived, so a stack reset never splits a read's response.
A port leaves one idle core cycle between two responses.
