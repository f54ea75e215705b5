Routing the mended top
======================

Runs: ``make layout-top`` in this repository's build folder, and the same
stage scripts up to global or detailed routing in scratch folders, on the
netlists with every handshake completed on the pins (release 1.5). The
routability figure is the global router's count of tracks asked for above
115% of what detailed routing can fill, and the count of gcell edges short
of free tracks (its GRT-9012 line). Scratch runs used 4 threads up to global
routing and 8 in detailed routing; the clock tree and global routing of the
first row gave the same figures at 4 and at 8 threads, and the flow's own run
at 8 threads gave the chosen trial's placement and global routing byte for
byte.

Why
---

The first layout of the mended netlists, with release 1.4's settings and
the clock trees built again after the gate split, stalled in detailed
routing: 3,075 violations after five rounds (16 minutes), where release-5
had 1,349 after three and closed after about 30. Half of the violations were
shorts and end-of-line faults on M6 and M7 and cut spacing on V6, 0 to 10 um
below the north edges of ``u_port2`` and ``u_port3``, where the top runs
wires along the strip over the partitions; the rest were end-of-line faults
on M2 and M4 in the strip above them. Global routing crowded most at
(174.4, 135.7) um, 146% of the tracks.

The partitions' M6 straps, 0.288 um every 2.7 um, stand over that band, and
were kept off only 4.32 um below each north edge. Release 1.3's routes had
closed once M7 kept off a band there (top-route-3), and the crowding had now
moved below the band's end.

Trials
------

=============================================== ============== ========== ===============================
Layout                                          Crowded tracks Edges      Result
                                                               short
=============================================== ============== ========== ===============================
Release 1.4's clock tree stage (no second       19,320         0          not routed
build of the trees)
Trees built again after the gate split (flow    17,872         1          detailed routing stalled at
at the start)                                                             3,075 violations after five
                                                                          rounds
Same, detailed routing with wires off the       17,872         1          2,969 violations after five
tracks (``-spread_off_track``)                                            rounds: stopped
Same, the 1,355 nets in violation ripped up     n/a            n/a        22,374 violations after one
and routed again                                                          round, 24,849 after two
Non-default rule on the clock roots only        14,925         1          between 903 and 2,983
                                                                          violations over 23 rounds
                                                                          with a time limit: stopped
No non-default rule on the clock nets           14,311         0          1,753 to 1,840 violations
                                                                          after seven rounds: stopped
Rows and taps taken out of the channels and     17,948         2          not routed
edge bands
Same, with no non-default rule                  15,821         1          not routed
Same, and the incremental placement leaving     16,150         0          not routed
the netlist alone
No non-default rule, incremental placement      GRT-0116       n/a        global routing failed
leaving the netlist alone, rows kept
Straps kept off 10.8 um below the north edges   12,048         0          not routed
Same, with no non-default rule on the clock     9,228          0          45 violations after 23
nets                                                                      rounds, 0 after a second
                                                                          call: chosen
Same, with the channels' rows taken out         10,860         0          not routed
=============================================== ============== ========== ===============================

The flow now keeps the M6 and M7 straps off 10.8 um below each partition's
north edge and gives the top's clock nets no non-default rule. Its first
detailed routing call fell from 20,903 violations to 276 in eight rounds
and stopped after 23 with 45 over ``u_port2``, which extraction refused in
the ECO stage (RCX-0577, 832 faults). A second call goes on from those wires
and closed the route in about 150 s, so the stage now calls the router up
to three times while its report lists a violation, as the ECO stages do.
The routed ECOs then closed too, and the flow's last report read setup
+4.6 ps and hold +8.1 ps. The top's
static drop in the flow's own check stayed at 1.56% of the supply (budget
1.90%). Taking the rows out of the channels, which would also have kept
gated flops away from their gates, left the placer fewer places near the
partitions' pins and crowded the strip more, so the channels keep their
rows and the clock ECO buffers a far flop's clock pin instead.

Clock trees
-----------

The tree builder reaches each clock gate early by the delay of its flops'
net. Release 1.4 split the gates for slew after the tree was built, so the
split gates, with far fewer flops each, clocked them up to 60 ps before the
rest, and ``clk_core`` skew across both levels read 145.9 ps at SS (limit
100). The clock tree stage now builds the trees again after each round of
splits. The builder's own reading of the spread of ``clk_core`` over the
top's registers and the partitions' clock pins, derates and the views'
insertion included (its CTS-0928 line), went from 111.4 ps after the first
build to 94.0 ps after the last, on this layout's placement.
On the routed layout, flat timing of both levels (``make clk-core-skew``,
release-6) read 122.0 ps at SS against release-5's 145.9, and 81.9 ps at
FF. Insertion rose from 483.0 to 562.3 ps at SS (limit 600), because the
clock nets lost their non-default rule, and the derates' share of the skew
rose with it.

Scan clock branches
-------------------

The first routed layout (the chosen trial's detailed routing continued in
a scratch folder, with its routed ECOs at 6 threads) read shift hold windows
(``make scan-windows``) with release-5's branch counts of -25.8 ps at FF in
``u_port0`` and -23.8 ps at SS in ``u_port6``. The counts set from those
windows (``flow/mayfly_ssu/clock_eco.tcl``) gave, on the flow's own layout:

========= ===================== ===================== ============
Copy      SS, stack to core /   FF, stack to core /   FF window
          core to stack, ps     core to stack, ps     ps
========= ===================== ===================== ============
u_port0   70.8 / 37.4           14.0 / 17.1           31.1
u_port1   91.3 / 10.5           22.7 / 6.0            28.7
u_port2   71.7 / 17.4           6.6 / 14.2            20.8
u_port3   58.7 / 32.0           3.1 / 18.1            21.2
u_port4   72.8 / 17.3           4.7 / 16.5            21.1
u_port5   67.0 / 4.6            0.9 / 8.2             9.1
u_port6   68.8 / 1.7            -1.9 / 11.1           9.2
u_port7   67.0 / 3.3            0.4 / 7.7             8.1
========= ===================== ===================== ============

``u_port6`` needs its stack tree later at FF and earlier at SS, which no
clock buffer gives; flat timing read -2.2 ps at SS and -1.9 ps at FF there
(release-6).
