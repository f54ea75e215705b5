Top level through clock trees and routing
=========================================

Runs: ``make build/layout/mayfly_ssu/9_detail_route.odb`` on the routed
partition's views, at commit ``250e6e9`` and the settings that led to it,
4 to 6 threads. placement-2 is the top's placement and clock trees at that
commit. top-route-1 is the series of global and detailed routing attempts
that led to its settings.

Placement and clock trees (placement-2)
---------------------------------------

Placement met ``clk_core`` with +32.7 ps and no negative path, at 51.0%
utilization by the plan's definition (6,644 um2 of cells and 4,095 um2 of
SRAMs over the L less the partitions). After the clock trees, setup is
-0.2 ps on one path and hold +10.0 ps, with 3,621 hold buffers. The first
attempts at the tree left three faults that are now fixed:

- A buffer on each stack clock pin at the top took 20 to 60 ps from stack
  outputs whose budget the partition already uses. The stack clocks now run
  straight from the pins to the partitions, which buffer them inside.
- ``clk_scan`` had one buffer for the two test muxes and eight partition
  pins along 500 um, with a slew of 1,285 ps at the core mux. It now has a
  tree of its own.
- Port buffers placed for the stack pins went into the channels between
  partitions and added five buffers to each stack output. The stack ports
  are now held out of port buffering.

``clk_core`` reaches the partitions' pins at 218 ps and the top's flops at
up to 438 ps. The partitions' views carry about 175 ps of their own tree,
so their flops are clocked near the top's, but the skew across both levels
was not measured, because that needs flat timing on the routed top.

Routing (top-route-1)
---------------------

Global routing overflowed along the 12 um strip above the partitions and the
band of the partitions next to it, from x = 70 to 400 um. Each attempt was
judged at global routing, with 30 congestion iterations and 100 for the
last two rows:

============================================== ==================== =============
Change                                         Overflowed tracks    Edges short
============================================== ==================== =============
First run, adjustment 0.10, M5 straps 5.4 um   3,796                501
Port buffers and the clk_scan tree added        13,919               not read
M5 straps at 10.8 um                           9,911                not read
Top power grid removed (probe only)            3,696                not read
M6 and M7 straps at twice the pitch (probe)    6,916                not read
Adjustment 0, 100 iterations                   5                    not read
Placement density 0.55 in place of 0.62        2                    2
============================================== ==================== =============

The flow's global routing then passed once, and detailed routing left
570,007 violations after its passes, most of them shorts and end-of-line
faults on M6 and M7 in the band from y = 142 to 145 um, which is the
partitions' north edge::

    Violations left: 252453 Short on M6, 64678 Lef58EolKeepOut on M6,
    57992 Short on M7, 53988 Cut Spacing on V6, 53752 Lef58EolKeepOut on M7
      14022 at ( 111.73 142.20 ) - ( 120.49 145.32 ): more nets than tracks

Each partition has 659 signal pins on its north edge, on M3 at a pitch of
0.072 um and on M5 at 0.096 um, packed in runs at the minimum pitch. Every
one of them must turn into the strip within 12 um, where the top has about
500 horizontal tracks across its height, and the router reaches many M5
pins from M6 over the partition, where a horizontal strap pair also lies.
With the settings committed at ``250e6e9`` and 4 threads, global routing
again stopped with 197 edges short of tracks, so the top is at the edge of
routability with this floorplan.

Not run: detailed routing to zero violations, the ECO, fill, GDS, flat
timing, the combined IR drop and the whole sign-off run of the top.

Pins spread over the edge
-------------------------

One trial in a scratch build placed each partition's pins at least three
tracks apart (``place_pins -min_distance 3 -min_distance_in_tracks``). The
partition still met timing (+36.8 ps setup in the flow), but the top's
global routing got worse: 4,735 overflowed tracks and 4,691 edges short,
up to 289% near x = 438 um, because the pins now reach further along the
edge and their wires run longer in the strip. The change was not kept.

Next
----

The cause lies in the floorplan. Eight partitions bring 5,272 signal pins
to their north edges, and every one of those wires turns in a strip of
12 um, where the top has about 500 horizontal tracks across its height.
The outline was sized for 52% utilization of the top, and that leaves the
strip no taller. The choices are a taller strip, which lowers the top's
utilization below its 52% unless the northwest leg shrinks by as much
(it holds 4,095 um2 of SRAMs in 7,070 um2), or fewer wires across the
partition edge, which changes the interface. Either changes the plan and
needs the plan's review first.
