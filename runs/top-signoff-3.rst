Third and fourth whole sign-off runs of the top
================================================

Runs: ``signoff run signoff/mayfly_ssu.toml`` whole, twice, after a whole
``signoff run signoff/ssu_port.toml`` on the committed partition, whose
layout rebuilt byte for byte (its LEF and Liberty views compared equal with
those of top-signoff-2).

- top-signoff-3: the top with the straps over the partitions and the ECO
  with the shift hold budgets but no second setup repair (the fifth ECO row
  of top-route-4 with max and min budgets).
- top-signoff-4: the layout that the flow files of commit ``859e303`` give
  (built before some of their comments were reworded), with the ECO's second
  setup repair and the shift hold budgets only (the last row of
  top-route-4). The run's ``signoff/pending`` is that of ``e3704dc``.

Partition
---------

::

  SIGNOFF PASS ssu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures are those of top-signoff-2: setup +84.9 ps, hold +12.8 ps at FF,
static drop 0.25%, power 16.05 mW.

top-signoff-3
-------------

::

  FAIL  slack        64 of 67 items passed
          fail setup/func_full/SS: -0.009439 ns (at least 0), u_dispatch.core_req_addr[33]$_DFF_P_/QN to u_port7/core_req_addr[33]; 1 of 19919 endpoints miss
          fail setup/func_reduced/SS: -0.009439 ns (at least 0), ...
          fail pending/hold/scan_shift/*: nothing fails under the pending row mayfly_ssu:slack:hold/scan_shift/*: remove the row
  FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row mayfly_ssu:ir: remove the row
  PASS  drc          3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF FAIL mayfly_ssu (not signed off): 27 passed; failed: ir, slack; open: electrical

The drop and the shift hold passed, so their pending rows had to go; setup
missed by 9.4 ps on the request bus to u_port7, which the flow's own timing
read as -27.0 ps after the ECO had routed its hold buffers.

top-signoff-4
-------------

::

  OPEN  electrical   18 of 19 items passed
          fail port_buffers: 2696 ports meet logic with no buffer or pad between: rst_stk_n_0, ... [open: tool: ...]
  PASS  slack        66 of 66 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF OPEN mayfly_ssu (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

================================= ==================== ==================== ====================
Item                              top-signoff-2        top-signoff-3        top-signoff-4
================================= ==================== ==================== ====================
Setup, every mode, SS             +7.2 ps              -9.4 ps              +10.0 ps
Hold, every mode and corner       -0.4 ps (shift, FF)  met                  +9.2 ps
Static drop VDD / VSS             2.82% / 2.54%        1.65% / 1.69%        1.65% / 1.69%
Worst drop at (VDD / VSS)         u_port5's middle     u_port2's middle /   u_port2's middle /
                                                       the register file    the register file
Power                             185.6 mW                                  186.0 mW
Verdict                           FAIL                 FAIL                 OPEN (tool: row)
================================= ==================== ==================== ====================

The only open item is the port buffer check, whose ``tool:`` row was tried
again: the check still finds the 2,696 stack port nets meeting only
partition pins, and ``make port-buffers-top`` passes them through the
partition's own sign-off of the same layout (``PORT BUFFERS PASS``). So the
top is not signed off: the verdict is SIGNOFF OPEN, not SIGNOFF PASS.

Own checks on top-signoff-4
---------------------------

``make combined-ir`` on the two sign-off folders::

  VDD      11.59          1.76    13.35   1.906  pass
  VSS      11.80          1.65    13.45   1.922  pass
  COMBINED IR PASS
