Clock trees and shift windows of release 1.6
============================================

Runs: ``make layout-port views layout-top`` in this repository's build
folder, and the same stage scripts up to global routing in scratch folders,
each from a placement that the flow made, at 4 threads up to global routing
and 8 in detailed routing. Routability is the global router's count of
tracks asked for above 115% of what detailed routing can fill, and of gcell
edges short of free tracks (its GRT-9012 line). Arrivals marked "flow" come
from the layout tool's own extraction at SS with ``func_full``'s constraints;
the flat checks (``make clk-core-skew``, ``make scan-windows``) read the
sign-off's extraction.

Why
---

Release-6 missed two targets of the flat checks. Shift hold read -2.2 ps at
SS and -1.9 ps at FF inside ``u_port6``: the top's scan clock branch to
``clk_scan`` is a chain of small clock buffers whose delay halves from SS to
FF, while the core tree ahead of ``clk_core`` loses only a third, so a
branch set at SS brings the stack trees early at FF, and the partition kept
only 10 ps of margin for that. ``clk_core`` skew read 122.0 ps at SS against
100: the check takes the latest late arrival less the earliest early one with
no credit for shared buffers, so the 5% derates spend some 13% of the
562 ps insertion on it, and the top's gated flops of the response merge
arrived up to 20 ps after the partitions' latest.

Partition
---------

The partition now repairs hold from its stack trees to its core tree with a
clock uncertainty of 60 ps between ``clk_scan`` and ``clk_scan_core`` (50 ps
over sign-off's), and keeps 20 ps the other way. That took 2,438 hold
buffers against release-6's 2,333, and the partition signed off on its own
(SIGNOFF PASS, setup +72.6 ps, hold +8.9 ps, in the build folder).

A trial built the partition's trees from SLVT buffers and clock gates. Its
core flops lay 137.6 to 185.7 ps behind an ideal ``clk_core`` at SS (flow),
against 156.7 to 212.0 ps in LVT on release-6, and it needed 2,149 hold
buffers. The top's timed placement on its views, though, failed global
routing:

================================================ ============== ======= ==========================
Top, from floorplan to global routing            Crowded tracks Edges   Result
                                                                short
================================================ ============== ======= ==========================
Partition with SLVT trees                        24,898         11      GRT-0116 over ``u_port3``
                                                                        (2,079 nets across 2,586
                                                                        tracks), 12,438 repair
                                                                        buffers after placement
Same, each partition's ``clk_core`` pin given    18,517         0       placement's worst slack
the view's insertion as a negative latency                              -0.51 ns; not taken
until the tree is built
Partition with LVT trees, top trees in SLVT      8,932          0       taken
================================================ ============== ======= ==========================

The view's clock-to-output and setup arcs count from the pin through the
partition's own tree, so a shorter tree changes every path between the top
and the partitions that placement times, and the placement moved with it.
The partition's trees therefore stay LVT.

Non-default rules
-----------------

On the taken placement with LVT trees, the clock nets' non-default rule
gave at global routing: none 9,420 crowded tracks, roots only 9,437, the
upper half of each tree 10,480, every level 12,280 with one edge short. The
tree builder's own estimates were the same for all four, since it does not
model the wider wires; no rule was taken.

Top trees in SLVT
-----------------

The top's trees, buffers and clock gates, are built in SLVT. On release-6's
routed top, the same trees swapped to SLVT on their routed wires reached the
partitions' ``clk_core`` pins at 275 to 284 ps at SS against 314 to 325 ps
(flow), and the partition's own tree in SLVT would have cut its part by 31
ps. On the new placement the builder read the spread of ``clk_core`` over
the top's flops and the partitions' pins, derates and views included (its
CTS-0928 line), at 87.2 ps after its last build, against 101.0 ps with LVT
trees on the same placement.

Routed arrivals
---------------

After detailed routing (``10_fill``, flow), the SLVT trees reached the
partitions' ``clk_core`` pins at 218.0 to 240.6 ps (early) and 248.2 to
273.5 ps (late) at SS: ``u_port4`` and ``u_port5`` on one leaf buffer 22 ps
before ``u_port6`` and ``u_port7`` on another. The top's own flops lay
between 385.8 ps early (ingress and hold check in the northwest leg) and
515.4 ps late (response merge gates in the strip, under BUFx4 leaf buffers
with two to five gates each), against 440.1 and 546.9 ps on release-6. The
top's own spread therefore grew from 107 to 130 ps, although the builder
had read it smaller.

A routed balance was tried on that database in the layout tool's timer alone,
with no routes: leaf gates and buffers whose flops were late got their
parent buffer one size up, early ones the LVT flavor. It took the late
arrivals of the top's flops and of the partitions' flops (counted from the
pins) from 440.2 to 515.4 ps to 447.9 to 503.2 ps, still some 10 ps over
what the skew limit allows with these derates. Moving late subtrees up past
their parent buffer loaded the upper nets and made them later (up to 1,066
ps). Neither was taken into the flow.

Scan clock branches
-------------------

The SLVT trees moved each copy's offset between its ``clk_scan`` and
``clk_core`` pins in shift. The counts of the branch buffers were set before
the new top's clock ECO, from the layout tool's timing of three databases
at SS and FF: release-6's routed top, release-6's ECO input with
release-6's branch buffers put in place in the timer alone, and the new
ECO input with the same buffers. The second gave each copy's error of
putting buffers in place without routes (2.7 to 14.5 ps), the third the
new offsets, and release-6's flat windows the slack at the old offsets:

========= ================ ================ ==================
Copy      Offset change,   Offset change,   BUFx12 on the
          SS ps            FF ps            branch
========= ================ ================ ==================
u_port0   -0.3             +0.2             one fewer
u_port1   -8.5             -2.6             two fewer
u_port2   -33.3            -11.0            as before
u_port3   -57.3            -27.0            one more
u_port4   -53.8            -29.0            one more
u_port5   -44.5            -17.8            as before
u_port6   -77.3            -51.1            three more
u_port7   -70.8            -42.5            two more
========= ================ ================ ==================

Each BUFx12 moves the offset by about 20.9 ps at SS and 12.6 ps at FF, and
the partition's wider stack-to-core margin adds about 40 ps on that side.

Clock ECO routes
----------------

The clock ECO's routes run beside the partitions' north pins, where the
strip is fullest. Its first trial, with release-6's branch buffer counts
stacked at each branch's driver, closed its first routes, but a second
round of slew splits beside the first left 38, 37 and 32 violations in
three router calls by ``u_port3``'s northwest corner (194 to 206 um, 144 to
152 um), and the stage stopped. The routed ECOs now call the router again
while each call lowers the count, up to eight calls. With the new counts and
the buffers still stacked at the drivers, the first routes left 45 and then
47 violations there. Two variants ran side by side from the same ECO
input:

=============================================== =============================================
Clock ECO                                       First routes, violations after each call
=============================================== =============================================
Branch buffers 12 um north of their driver, a   63, 35, 13, 10, 9, then none; both slew rounds
weak driver sized up in place of a second       routed, no pin over its slew limit; taken
slew split
Branch buffers in the channel west of each      36, 21, ...; stopped when the first variant
partition, 20 um below its north edge           had closed
=============================================== =============================================

The taken ECO sized up two response merge flops (SDFHx1 to SDFHx2) in its
second slew round, and its threshold swaps left setup +5.4 ps and hold
+4.4 ps on the flow's extraction.

Results
-------

Release-7 (runs/release-7.rst) is this layout. The flat windows
(``make scan-windows``, sign-off's extraction) came out 54 to 77 ps wide at
FF, against 8 to 31 ps on release-6, with the worst side at 13.9 ps
(``u_port5``, core to stack) at FF and 15.4 ps (``u_port6``) at SS, and the
flat check read shift hold +12.8 ps at SS and +8.9 ps at FF.

``clk_core`` skew across both levels read 145.1 ps at SS and 115.0 ps at FF
(release-6: 122.0 and 81.9 ps), with insertion 525.0 ps against 562.3. The
earliest flops are ``u_port5``'s (379.8 ps at SS) and ``u_port4``'s, whose
``clk_core`` pins the routed tree reaches some 29 ps before those of
``u_port6`` and ``u_port7``; the latest are the response merge's gated flops
in the strip (525.0 ps). The SLVT trees shortened the insertion as planned,
but the routed tree's spread between those two leaf buffers and the strip's
late gates outweighed the derates' smaller share. The top's own flops alone
spread from 394.7 ps early to 525.0 ps late (130.3 ps; release-6 446.7 to
562.3 ps, 115.6 ps). A BUFx4 in front of ``u_port4``'s and ``u_port5``'s
``clk_core`` pins, put in place on the routed database in the layout tool's
timer with sign-off's parasitics and no routes, brought those pins to
``u_port6``'s arrival (250.0 against 250.2 ps early at SS), but no alignment
of the partitions takes the skew below the top's own spread, so the strip's
late gates and the northwest leg's early ones come first. Neither has been
built on this layout.

Flat timing also read setup -99.2 ps at SS in both functional modes, on the
raw reset's bound of one period from ``rst_core_n`` through dispatch's valid
gate and 10 repair buffers to ``u_port6``'s ``core_req_valid`` pin. The
top's sign-off read it met, because the view's setup arc at that pin counts
the partition's clock insertion, which the bound's
``-ignore_clock_latency`` drops in flat timing.
