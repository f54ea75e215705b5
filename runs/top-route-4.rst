Power straps over the partitions, and the routed ECO in two rounds
===================================================================

Runs: ``make layout-port`` and ``make layout-top`` at 8 threads in this
repository's build folder, and trials of the same targets in scratch
checkouts with their own build folders (named below as trials). The
routability figure is the global router's count of tracks asked for above
115% of what detailed routing can fill (its GRT-9012 line); the hold buffer
counts are those of the clock tree stage's two hold repairs.

Why
---

The second top sign-off read a static drop of 2.82% at a partition's middle
(top-signoff-2). ir-model-1 found most of it in the partitions' own M5
straps and in the top's M6 row nearest the partition's middle, where the
sign-off feeds each partition's current into its supply pins.

Runs
----

================================================ ============== ============ ===========================
Layout                                           Hold buffers   Crowded      Detailed routing
                                                                tracks
================================================ ============== ============ ===========================
Partition straps every 2.7 um and 40 ps more     118 + 5,187    13,134       509 violations after 9
hold margin between its two scan trees; top M6                               passes, 541 after 14
0.288 um over the whole die; top flow                                        (19.5 minutes): stopped
constraints with shift budgets on the fabric
and register ports
same partition; top M6 0.288 um every 2.7 um     118 + 5,187    15,214       1,086 after 7 passes:
and M7 0.288 um over the partitions only, M6                                 stopped
and M7 kept off the band at their north edges
trial: same partition, committed top             94 + 4,026     17,687       2,612 after 5: stopped
trial: partition straps only, committed top      65 + 3,834     9,237        194 to 252 at passes 7
                                                                             to 9: stopped
trial: partition hold margin only, committed     61 + 3,723     18,613       1,408 after 6: stopped
top
trial: second row with routability-driven        n/a            31,193       global routing failed
placement                                                                    (GRT-0116)
committed partition; top straps over the         42 + 3,898     10,588       clean after 19 passes
partitions as in the second row                                              (457 s)
================================================ ============== ============ ===========================

Any change to the partition, its power straps or only its constraints,
changed its timing views and with them the top's placement, which is
timing-driven, and each such top left hundreds of violations. A detailed route of six passes on the
trial with the partition's straps only left 214 markers, 198 of them
between x = 160 and 220 um within 15 um of the partitions' north edge, at
u_port2 and u_port3 below the notch's inner corner: M7 shorts, V6 cut
spacing and end-of-line keep-outs. The top's straps over the partitions
alone leave the placement as committed (39,160 of 40,274 cells that the
placed and the final layouts share in the same place), and that layout
routed clean. The partition is therefore the committed one.

The routed ECO
--------------

================================================ ==================================================
ECO                                              Result
================================================ ==================================================
Functional repair only (committed script)        6,563 hold buffers; clean
plus the fabric and register ports' shift hold   712 ends under 5 ps, worst -7.9 ps; 957 hold
budgets, margin 5 ps                             buffers; flow's last setup -27.0 ps at
                                                 u_port7/core_req_addr[33], which the sign-off of
                                                 this layout read as -9.4 ps (top-signoff-3)
trial: plus a second setup repair on the routed  the second repair chased -3,406 ps at
wires, with max and min shift budgets            fab_rsp_valid, where the output's 4 ns max budget
                                                 met the raw core reset's bound of one core period;
                                                 last setup -3.15 ps
trial: the same with the shift hold budgets only setup -17.5 ps after the first round, then +2.37 ps;
                                                 hold +15.23 ps; detailed routing clean
================================================ ==================================================

The last row is the layout that the sign-off run top-signoff-4 takes: its
folder was copied into this repository's build folder, because this
checkout's sums of the comments in ``constraints/mayfly_ssu/eco_shift.sdc``
differ from the trial's, which would have routed the ECO once more for the
same result.
