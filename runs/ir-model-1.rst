Where the top's static drop lies
================================

Run ir-model-1: a set of drop solutions on the top's floorplan with trial
grids, made to find where the 2.82% of top-signoff-2 comes from before the
grid was changed. They ran in scratch folders outside the repository and are
not a check: the sign-off's ``ir`` item judges the layout, and the figures
below only decided which change went into the next run.

How the solutions were made
---------------------------

- The top's floorplan stage and grid stage ran on the committed scripts
  with the setting under trial, and the grid was written as DEF.
- The drop was solved for VDD with OpenROAD's solver, the one that the
  sign-off's ``ir`` item runs, with the kit's sheet and cut resistances, the
  bump feed points of ``signoff/mayfly_ssu.toml`` and the power of every
  instance from the sign-off power run of top-signoff-2 (the eight
  partitions at 16.05 mW each). The top's own cells are not placed at the
  floorplan and carry no current here, which put the baseline 0.02 points
  below the sign-off's figure.
- A partition's supply pins were changed, where a trial needed it, in a copy
  of its LEF view.

What the solver does with a partition
-------------------------------------

With the current of u_port5 alone, the solver fed it into each of the
partition's eleven M5 VDD straps at the partition's middle row (y = 73.71
um), about 2 mA a strap: 1.46 mA up 0.53 um to the M6 strap at y = 74.24 um
and 0.52 mA down 4.87 um to the one at y = 68.84 um, each through the
strap's 0.12 um of M5. The place-and-route tool's own solver, used by the
flow's drop stage, spreads the same current over the whole of the pins and
read 1.43% where the sign-off read 2.82% (top-route-3, top-signoff-2).

Setting a layer's resistance to zero in turn gave this share of the 19.5 mV
worst drop:

============================= ===============
Layer set to zero resistance  Worst VDD drop
============================= ===============
none                          19.5 mV (2.79%)
M5 (the partition's straps)   5.1 mV
M7                            13.8 mV
V5                            17.1 mV
M6                            16.3 mV
V6                            17.9 mV
============================= ===============

So about 14 mV lies in the partition's own M5 straps between the feed row
and the nearest M6 crossings.

Trials
------

Partition straps: "5.4" is the committed pitch of 0.12 um straps, "2.7"
twice as many and "1.35" four times, "0.216" straps widened to 0.216 um at
5.4 um. Top straps at 5.4 um pitch unless named.

============================= ============ ========== ==========
Top M6 / M7                   Partition    VDD drop   VSS drop
============================= ============ ========== ==========
0.16 / 0.16 (committed)       5.4          2.79%
0.288 / 0.16                  5.4          2.29%
0.16 at 2.7 um / 0.16         5.4          2.59%
0.288 at 2.7 um / 0.16        5.4          2.24%
0.288 / 0.288                 5.4          2.09%
0.16 / 0.16                   0.216        2.17%
0.288 / 0.288                 0.216        1.64%
0.16 / 0.16                   2.7          1.95%
0.288 / 0.16                  2.7          1.67%      1.55%
0.288 at 2.7 um / 0.16        2.7          1.68%
0.288 / 0.288                 2.7          1.49%
0.16 / 0.16                   0.216 at 2.7 1.55%
0.16 / 0.16                   1.35         1.48%
============================= ============ ========== ==========

With the wider straps over the partitions only, in the top's grid for each
partition, and the upper straps elsewhere:

============================= ============ ===================================
Over the partitions, M6 / M7  Partition    VDD drop
============================= ============ ===================================
0.288 at 2.7 um / 0.16        2.7          1.48% to 1.81% over six M6 offsets
0.288 at 2.7 um / 0.288       2.7          1.51% at the offset that read 1.81%
0.288 at 2.7 um / 0.288       5.4          1.62% at the committed offset
============================= ============ ===================================

The first layout after this took the partition's straps at 2.7 um and the
top's M6 at 0.288 um over the whole die; the committed one keeps the
partition as it was and puts the wider straps over the partitions only
(top-route-4).
