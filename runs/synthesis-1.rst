First synthesis of both levels
==============================

Run: ``make synth-port synth-top`` at commit ``61164ee`` (partition at
``FIFO_DEPTH`` 8) and again with the depth at 6, slow corner, LVT and SLVT
libraries, every RTL register kept, 4 threads.

The partition came out well above its estimate of 23,000 cells at depth 8.
Most of its area is flops: the four-request input buffer, the write-data FIFO
with 288 bits an entry, the read-data FIFO and the 32-entry tracker. The depth
is the one sizing parameter, and depth 6 still covers the pointer round trip at
both rates (the plan's FIFO depth section), so it was set to 6, the value in
the accepted range of 6 to 12 nearest the estimate. No logic was added.

============================= ======= ========= ============ ==========================
Level                          Depth   Cells     Registers    Limit (cells x 1.5)
============================= ======= ========= ============ ==========================
``ssu_port``                   8       30,859    9,114        69,000
``ssu_port``                   6       28,008    8,164        69,000
``mayfly_ssu`` own logic       6       24,549    6,570        54,000
============================= ======= ========= ============ ==========================

Both levels stay far from their estimates with the depth set: the partition by
22% and the top by 36% over. The top's excess is the registered response merge
tree (about 3,800 flops for eight 270-bit inputs with skid registers) and the
two 288-bit dispatch stages, which the floorplan's distances call for. Cell
counts exclude buffers and tie cells, as the sign-off size check counts them.
