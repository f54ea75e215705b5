Runs
====

One row a run that decided something. Timing is at the slow corner with 5%
OCV. Placement rows have ideal clocks and placement-estimated wires. The
record of each run is in this folder.

==================== =========== ================= ============ =========== ====== ================ ===== ======================== ==================
Run                  Level       Stage reached     WNS (ps)     TNS (ns)    Hold   Overflow         DRC   Area                     Record
==================== =========== ================= ============ =========== ====== ================ ===== ======================== ==================
synthesis-1          ssu_port    synthesis         n/a          n/a         n/a    n/a              n/a   28,008 cells             synthesis-1.rst
synthesis-1          mayfly_ssu  synthesis         n/a          n/a         n/a    n/a              n/a   24,549 cells             synthesis-1.rst
placement-1          ssu_port    detailed place    +135         0           n/a    est. none >100%  n/a   61.6% utilization        placement-1.rst
placement-1          mayfly_ssu  detailed place    -309         -13.9       n/a    96,056 (GR)      n/a   67.0% utilization        placement-1.rst
placement-1b         mayfly_ssu  detailed place    -298         -2.25       n/a    not measured     n/a   26,102 cells             placement-1.rst
placement-1c         mayfly_ssu  detailed place    +60          0           n/a    4,451 (GR)       n/a   49.4% utilization        placement-1.rst
==================== =========== ================= ============ =========== ====== ================ ===== ======================== ==================
