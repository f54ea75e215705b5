Functional ECO of the routed top: trials
=========================================

Runs in the work tree, each on the top's routed database of release 1.2
as the layout rebuilds it (its final DEF equals release-3's byte for byte),
with the ECO patch of revision 2 (``eco/walk_status_reason.patch``). Each
trial was judged by ``signoff run signoff/mayfly_ssu_eco.toml --only ...``
into a folder of its own (eco-trial1 to eco-trial5, and eco-record, which
also wrote the ECO'd top's rows of ``runs/signoff.csv`` with ``--record``).

The patch
---------

``scripts/eco_patch.py`` simulates the routed netlist and the netlist of the
patched RTL on 4,096 random patterns, with the register address drawn from
the register map three times in four, and compares every flop, macro and
output pin that both have. It found the D inputs of
``u_register_block.rdata_q[0]``, ``[1]``, ``[3]`` and ``[4]`` changed (bits
0 and 1 of ``ID``, bits 3 and 4 of ``WALK_STATUS``) and the two flops of
``refuse_reason`` added, and nothing else. It copies the new cones back to
nets that the routed netlist already holds, matched by their values, and
prefers the nets that the old cones read, so that the new loads land where
the old ones were:

=================================== =======
Patch                               Count
=================================== =======
Gates added                         43
Scan flops added                    2
Gates swept (old read data cones)   18
Routed nets that gain loads         57
New nets                            45
Nets whose pins change (stage)      108
=================================== =======

The new flops are scan flops, clocked from the leaf of the register block's
refusal flop and stitched into the register chain just ahead of it, which
now holds 149 flops (147 before). Equivalence with the patched RTL's netlist
and with the patched RTL passed in every trial (``equiv`` and ``rtl``).

Trials
------

======================================== ======== ========= ======== ========================================
Route of the changes                     Nets     Setup SS  Hold FF  Outcome
                                         rerouted
======================================== ======== ========= ======== ========================================
Incremental route in the routed           493      +15.7 ps  +10.6 ps two route passes, the second after the
database, swaps routed again                                          threshold swaps (eco-trial1)
Incremental route, swaps applied as a     158      +15.7 ps  +10.7 ps one route pass (eco-trial2); the patch
list                                                                  took a root net of a bounded
                                                                      register-to-core path, which cost 30 ps
                                                                      in the flow and needed 9 swaps
Changed nets alone, from the design       317      +14.5 ps  +9.8 ps  211 nets beside the new pins had to be
file, every other wire near them held                                 routed too; sign-off's routing found 18
as special wires                                                      end-of-line and spacing faults against
                                                                      the held wires (eco-trial3)
Incremental route, complements of the     138      +15.7 ps  +10.7 ps routing, frozen, slack, equiv pass
old cones' nets through inverters                                     (eco-trial4); one threshold swap
As above, with the 5,597 nets that have   129      +15.7 ps  +10.7 ps kept: routing and frozen pass
pins within 15 um of a new cell named                                 (eco-trial5), and slack, power, bench
to give way last                                                      and the rest of the recorded figures
                                                                      (eco-record)
======================================== ======== ========= ======== ========================================

Held as obstructions instead of special wires, the held wires left the
router 734 violations against the ports' own pins and did not close.

The router moves neighbouring wires out of the way of the changed nets, so
the rerouted count stays above the 108 nets whose pins the patch changes,
which is the ECO's goal. The miss stays open in ``signoff/pending`` with
its figure.
