Routing the gated top
=====================

Runs: ``make layout-top`` and its stages up to global routing, in this
repository's build folder and in scratch checkouts with their own build
folders, on the gated netlists of release 1.4. The routability figure is the
global router's count of tracks asked for above 115% of what detailed routing
can fill, and the count of gcell edges short of free tracks (its GRT-9012
line). A run with any edge short ends in GRT-0116 and is not routed further.

Why
---

The first gated top, on the netlists before the reset mends, routed globally
with one gcell edge short, but its detailed routing stalled: 7,550
violations after four rounds, 2,456 after six and 1,947 after eight, about
three and a half minutes a round, and it was stopped. Release 1.3's top had
routed clean in 19 rounds from 10,588 crowded tracks. Once the reset mends
were in, the same settings failed global routing. The overflow lay in the
first gcell row above the partitions' north edge, between x = 152 and 202 um
(above ``u_port2`` and ``u_port3``), vertical capacity 9 against a demand of
10, and the router named the area above ``u_port2`` (2,072 nets across its
edge against 2,472 tracks).

Trials
------

Each row changes one thing against the second row, unless it says otherwise.

=============================================== ============== ========== ===============================
Layout                                          Crowded tracks Edges      Result
                                                               short
=============================================== ============== ========== ===============================
First gated top, netlists before the reset      25,270         1          detailed routing stalled near
mends, placement density 0.55, wire length                                1,950 violations: stopped
bound 200 um
Mended netlists, same settings                  22,823         11         GRT-0116
Routability-driven global placement             22,823         11         GRT-0116, the same placement
One site of padding each side of every cell     32,736         9          GRT-0116
Repair inside timed global placement, as        27,687         4          GRT-0116
release 1.3
Placement density 0.45                          36,892         0          detailed routing at 2,450 to
                                                                          2,575 violations from round 8
                                                                          to 10: stopped
Rows taken out 2.16 um above the partitions     28,036         8          GRT-0116
Merge stages held over the partition            163,809        27,638     GRT-0116
boundaries (inclusive boxes 25.9 um wide)
No wire length bound in the repair after        8,820          0          routed
placement
No wire length bound, partition with split      10,762         0          routed clean, detailed routing
clock gates                                                               in about 25 minutes
Incremental placement without repair as well    24,947         5          GRT-0116
(2,144 repair buffers at detailed placement
instead of 11,364)
=============================================== ============== ========== ===============================

The bound of 200 um on wire length had been added for release 1.4 with the
other repair changes. At the top it buffered every bus along the strip,
and the buffers' pins crowded the strip above the middle partitions. The
top now has no bound, the partition keeps it. The density trial spread the
cells into the notch's corner and over the strip's east end, and moved the
crowding there. The fences put the merge stages' 270-bit buses through
boxes that the other cells shared, and the router overflowed across the
whole strip at the response pins.

Repair buffers
--------------

The top's 11,307 ``rebuffer`` cells of the routed layout come from the
incremental timed placement at detailed placement, whose repair added 31%
to the placed cell area (its GPL-1013 line): the stage passes no options to
that placement, so the global placement's setting that leaves the netlist
alone did not reach it. Passing it there left 2,144 repair buffers and met
the clock at the tree stage (+13.5 ps on placement estimates), but global
routing then failed with five edges short, so the repair buffers are kept
as they are and the goal of 6,000 is missed (``signoff/pending``).

Clock slew behind the gates
---------------------------

The tree builder drives a clock gate's flops bare, and a gated set can
spread over 80 um. The partition's first sign-off read 63.2 ps at TT on 9
flops, against 60 ps. The clock tree stage now splits every gate whose
flops see more than a limit on the placement estimates at SS, in two by
location: 26 gates at the partition's 55 ps, and its sign-off passed the
clock slew. At the top, 55 ps left one gated flop of the merge stages at
61.1 ps at TT in a trial sign-off (``--only slack,electrical,clocks``), and
the limit there is 40 ps (176 gates split).

The routed ECO of the top with the 40 ps limit left one short between two
fabric response nets after 15 rounds, and extraction refused the layout.
The routing step of the ECO stages now routes again, up to three calls,
while the report lists a violation, and fails after that.
