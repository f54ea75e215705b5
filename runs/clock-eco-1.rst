Clock ECO on the routed top: clk_core pins and scan clock branches
===================================================================

Runs clock-eco-1 and clock-eco-2: the top's new stage
``12_clock_eco`` (``flow/mayfly_ssu/clock_eco.tcl``) on the routed database of
release-1, in a work tree with a copy of release-1's build folder, at 8
place-and-route threads. Only that stage, the final stage and the GDS merge
ran; the partition and every earlier top stage were release-1's. Each run was
then extracted by the sign-off command (``signoff run --only timing`` for
clock-eco-1, ``--only parasitics`` for clock-eco-2, each into its own
folder) and timed flat with the partition of release-1 (``make flat-timing``,
``make clk-core-skew``, ``make scan-windows``). clock-eco-2 is the commit
that adds the stage; release-2 rebuilt it from a clean checkout.

Causes, on release-1
--------------------

Two own checks missed on release-1: flat hold in ``scan_shift`` at FF,
-30.7 ps, and ``clk_core`` skew across both levels, 100.7 ps at SS against
100 ps.

``clk_core``: the latest late arrival was a top flop (``flush_done[5]``,
485.7 ps) and the earliest early one in ``u_port2`` (385.0 ps). By copy, the
earliest arrivals were 385.0 (``u_port2``), 388.5 (``u_port5``), 389.0
(``u_port6``) and 391.9 ps (``u_port4``), against 393.1 ps at the top's own
flops and 401.8 to 407.2 ps at the other copies, whose latest arrivals stay
at or under 484.1 ps. A buffer in front of the clk_core pin of the three
earliest copies moves their flops later while their latest arrival stays
under the top's.

Scan shift hold: the failing paths run inside each copy from a stack tree
flop to a core tree synchronizer (``u_stack.busy_q`` to
``u_rate_busy_sync.meta``). In shift the stack trees take ``clk_scan`` from
the copy's ``clk_scan`` pin, which the scan clock balance fed through four
HB4 delay cells and a BUFx8, and the core tree takes it from ``clk_core``,
behind the top's test mux and core tree. The paths back from the core tree
(``u_wr_fifo.storage`` to ``u_stack.data_q``) had slack to spare.
``make scan-windows`` on release-1 (ps):

======== ============== ============== ====== ============== ============== ======
Copy     SS stack to    SS core to     SS     FF stack to    FF core to     FF
         core           stack          window core           stack          window
======== ============== ============== ====== ============== ============== ======
u_port0  12.8           71.6           84.4   -30.6          54.8           24.2
u_port1  14.1           71.1           85.1   -30.7          56.3           25.6
u_port2  38.4           49.9           88.3   -5.8           33.5           27.7
u_port3  11.7           50.7           62.3   -24.5          34.5           10.1
u_port4  24.7           39.3           64.0   -14.1          25.4           11.3
u_port5  35.1           28.9           64.0   -8.3           19.5           11.2
u_port6  25.3           39.3           64.6   -17.6          29.0           11.5
u_port7  8.7            52.3           61.0   -29.5          37.7           8.2
======== ============== ============== ====== ============== ============== ======

Every window is positive, so each copy can pass both ways; the stack trees
were clocked too early at FF by 13.9 to 43.5 ps (half the difference of the
two slacks) and about right at SS. The delay cells slow down more from FF to
SS than the core tree's path does. Arrival added at ``u_port1``'s
``clk_scan`` pin by four cells of a kind in series, estimated with placement
parasitics on release-1's layout (one session a corner):

============ ============ ============ =====
Cells        SS, ps       FF, ps       Ratio
============ ============ ============ =====
HB4xp67      366.3        179.5        2.04
HB1xp67      218.2        104.1        2.10
BUFx2        110.9        57.3         1.94
BUFx4        114.3        64.6         1.77
BUFx12       89.7         54.3         1.65
============ ============ ============ =====

On release-1 the core tree's path from the point where the two branches part
to the partition pin took 426.5 ps at SS and 285.5 ps at FF (1.49), the scan
branch 369.5 and 211.0 ps (1.75). Removing the four delay cells of a branch
took 221.6 ps (SS) and 122.6 ps (FF) from it, and each BUFx12 in front of
the branch driver added about 20.9 and 12.6 ps, each BUFx4 22.8 and 13.3 ps.
A buffer in front of ``u_port2``'s ``clk_core`` pin added 18.3 ps early and
20.8 ps late at SS, 11.2 and 12.7 ps at FF (BUFx16f; BUFx12 21.3 to 23.9 ps
and BUFx4 24.3 to 27.7 ps at SS).

clock-eco-1
-----------

A BUFx16f in front of the ``clk_core`` pins of ``u_port2``, ``u_port5`` and
``u_port6``; on every scan branch the four HB4 cells removed and 11 to 13
BUFx12 and BUFx4 cells put in front of the BUFx8 driver, in counts from
those estimates that centre each copy's FF window with the core pins' new
delay counted and keep 10 ps or more at SS. Repair after the edits inserted
244 hold buffers against the flow's constraints and 643 against the shift
budgets of the fabric ports, and detailed routing of the changes ended with
0 violations. Sign-off timing of the top (``--only timing``): setup
+10.1 ps, hold +10.1 ps, 66 of 66 slack items passed.

The estimates fell short: the routed branches took 4 to 12 ps more at FF
than estimated, so every copy came out on the other side of its window
centre (``make scan-windows``, FF, ps):

======== ============= ============= ==================
Copy     Stack to core Core to stack Estimated (both)
======== ============= ============= ==================
u_port0  24.0          -0.5          12.6, 13.0
u_port1  21.5          3.9           13.6, 13.2
u_port2  18.4          9.5           14.7, 14.1
u_port3  13.3          -0.6          6.7, 6.2
u_port4  12.0          2.5           7.3, 7.9
u_port5  13.0          -1.5          6.3, 6.5
u_port6  8.8           2.6           6.0, 6.1
u_port7  9.2           0.5           5.2, 5.4
======== ============= ============= ==================

clock-eco-2
-----------

Each branch's driver or count changed by the amount that the FF window's
centre asked for, each change's effect estimated on clock-eco-1's layout:
one BUFx12 fewer on ``u_port0``; the driver BUFx12f (-5.2 ps at FF) on
``u_port1``, ``u_port3`` and ``u_port5``, with the first BUFx4 of
``u_port1`` a BUFx16f (-2.6 ps); BUFx16f (-4.3 ps) on ``u_port2``,
``u_port4`` and ``u_port7``; BUFx6f (-2.9 ps) on ``u_port6``. Repair
inserted 241 and 643 hold buffers, and detailed routing ended with 0
violations. The flow's last report: setup +2.49 ps, hold +15.25 ps.

``make scan-windows`` (ps):

======== ============== ============== ====== ============== ============== ======
Copy     SS stack to    SS core to     SS     FF stack to    FF core to     FF
         core           stack          window core           stack          window
======== ============== ============== ====== ============== ============== ======
u_port0  63.7           29.4           93.1   10.4           14.7           25.1
u_port1  72.2           20.1           92.3   15.7           9.8            25.5
u_port2  56.7           39.0           95.7   14.2           13.7           28.0
u_port3  48.8           24.9           73.7   9.3            3.5            12.8
u_port4  50.1           25.3           75.4   8.6            5.9            14.5
u_port5  43.6           28.4           72.0   8.3            3.6            11.9
u_port6  56.9           13.6           70.5   5.1            6.5            11.7
u_port7  54.1           16.0           70.0   5.3            4.6            9.9
======== ============== ============== ====== ============== ============== ======

``make flat-timing``::

  Mode          Corner   Setup ps  Hold ps  Unannotated  Minutes  Result
  func_full     slow         10.1     39.1          164      4.2  pass
  func_full     fast        268.4     13.5          164      4.3  pass
  func_reduced  slow         10.1     39.1          164      4.2  pass
  func_reduced  fast        310.3     13.5          164      4.3  pass
  scan_shift    slow       1079.3     13.6          164      4.6  pass
  scan_shift    fast       1144.4      3.5          164      4.7  pass
  FLAT TIMING PASS

``make clk-core-skew``::

  Corner    Pins  Insertion ps  Skew ps  Late only ps  Result
  slow     62178         486.7     93.9          36.0  pass
  fast     62178         324.0     77.6          42.5  pass
  CLK CORE SKEW PASS

The earliest arrival is now in ``u_port4`` (392.8 ps) and the top's own
flops (393.9 ps), the latest still ``flush_done[5]`` (486.7 ps).

Before and after
----------------

================================ ============== ============== ==============
Figure                           release-1      clock-eco-1    clock-eco-2
================================ ============== ============== ==============
Flat shift hold, FF              -30.7 ps       -1.5 ps        +3.5 ps
Flat shift hold, SS              +8.7 ps        not run        +13.6 ps
Narrowest FF window              8.2 ps         9.7 ps         9.9 ps
Flat functional setup, SS        +10.0 ps       not run        +10.1 ps
Flat functional hold, FF         +13.4 ps       not run        +13.5 ps
``clk_core`` skew, SS            100.7 ps       not run        93.9 ps
``clk_core`` skew, FF            77.5 ps        not run        77.6 ps
``clk_core`` insertion, SS       485.7 ps       not run        486.7 ps
================================ ============== ============== ==============

clock-eco-1's flat shift hold is the worst of the table above it, from
``make scan-windows``; the flat checks did not run on it.

What is left
------------

Each copy's FF window is only 9.9 to 28.0 ps wide, so the flat shift hold
passes by 3.5 ps at best on the narrowest copies. The window is the sum of
the two directions' data delays less the hold times, the 10 ps of hold
uncertainty each way and the derates over the two uncommon clock paths,
which part at the top's scan clock tree some 600 ps ahead of the flops at
SS. A wider window needs more data delay on those crossings inside the
partition, or a scan clock branch that parts from the core tree later; the
first was tried before (a partition with 40 ps more hold margin between its
scan trees, top-route-4) and its top did not route.
