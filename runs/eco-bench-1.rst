Testbench for the refusal reason of revision 2
==============================================

Runs: ``signoff run signoff/mayfly_ssu.toml -j 4 --only design,bench,coverage,mutants``
(eco-bench) and ``make refusal-last``, in a work tree that held revision 2 of
the register block and its bench as sources. Both now stand in the ECO patch
(``eco/walk_status_reason.patch``), which ``make`` applies to a copy of the
sources, and ``make refusal-last`` runs on that copy.

Revision 2 gives the reason of the last refused ``RETIRE`` command in
``WALK_STATUS[4:3]`` and reads ``ID`` as ``0x4D53_0002``. The expected values
of the bench come from the register table, the refusal reason table and the
``rst_reg_n`` item of the interface document. The bench's ``ID`` constant is
now ``0x4D53_0002``. With the old constant every run failed on revision 2 at
its first access, with ``ID reads 4d530002``.

Checks
------

Every check of the reason reads ``WALK_STATUS[1]`` and ``[4:3]`` in one
access and requires bit 1 to be set exactly when the code is not 0. A refused
command must also leave ``RETIRE`` and ``RETIRED`` as they were.

The run ``+test=refusal`` is one of the sign-off runs. It retires stack 4,
waits for the whole walk of 512 groups with traffic off, and then retires
stack 2. It checks these states in order:

========================================================= ========
State and command                                         Code
========================================================= ========
After power-on reset                                      0
Retire of stack 4 accepted                                0
Stack 6 while stack 4 walks (busy alone)                  1
``RETIRE`` write with bit 31 clear                        kept, 1
Stack 4 during its own walk (not yet in ``RETIRED``)      1
Read after ``rst_core_n``                                 kept, 1
Read after ``rst_stk_n_1``                                kept, 1
First access after ``rst_reg_n``, and 30 cycles later     0
Stack 6 again after the register reset                    1
End of the walk, with no command written                  kept, 1
Stack 4 once retired (already retired alone)              2
``RETIRE`` write with bit 31 clear                        kept, 2
Retire of stack 2 accepted after that refusal             0
Stack 4 while stack 2 walks (busy and already retired)    1
Read after ``rst_core_n``                                 kept, 1
========================================================= ========

The last-stack reason needs seven retired stacks, and so seven whole walks.
Over every order of seven stacks, with the group order of the reference
model, the fewest groups moved is 6,144 (order 0, 2, 4, 6, 1, 5, 3). That run
simulates 434 us and took 48.8 s in the sign-off simulator, against 30 s for
all sign-off runs together, so it is the case ``+test=refusal_last``, run by
``make refusal-last`` in the project's simulator (9 s and 14 s in two runs)
and by CI after ``xprop``. With six stacks retired and stack 3 walking, stack 7 reads code 1
and retired stack 0 reads code 1. With stack 7 alone left, stack 7 reads 3,
retired stack 3 reads 2 and stack 7 again reads 3. The code 3 is kept over
``rst_core_n`` and reads 0 after ``rst_reg_n``.

Overlaps
~~~~~~~~

Busy together with already retired arises whenever a retired stack is
requested during a walk, and both runs check it. The other two overlaps
can't arise:

- Busy with last stack. A walk starts only on an accepted command, so at
  least two stacks were not retired when it started. The walking stack's bit
  in ``RETIRED`` is set only when the walk ends, so while busy both stay not
  retired and no stack is the last one. The run ``refusal_last`` checks the
  nearest case (six retired, stack 3 walking, stack 7 requested: code 1).
- Already retired with last stack. The last stack that is not retired is by
  definition not retired, and all eight stacks can't be retired, because
  the command for the last one is always refused.

Seen to fail
------------

Each check was run once against a changed register block, built from a
scratch copy outside the repository. None of these copies was committed.

=============================================== ==========================================================
Register block                                  Checks that failed (run ``refusal`` unless named)
=============================================== ==========================================================
Release 1.2 (``d575d9b``)                       ``ID``, and every check that expects code 1 or 2 (12 errors)
Release 1.2, run ``refusal_last``               ``ID``, codes 1, 3 and 2 with six and seven retired (7 errors)
Highest code where several hold                 busy with already retired, and the read after ``rst_core_n``
Reason written only on a refusal                retire of stack 2 accepted after a refusal
Reason not cleared by ``rst_reg_n``             first access after ``rst_reg_n``, and 30 cycles later
Reason written by every ``RETIRE`` write        ``RETIRE`` write with bit 31 clear after code 2
Reason cleared by the reload after core reset   both reads after ``rst_core_n``, and after ``rst_stk_n_1``
Reason reset to 3 in place of 0                 after power-on reset, and after ``rst_reg_n``
Highest code, run ``refusal_last``              retired stack 0 while stack 3 walks
=============================================== ==========================================================

The check after the first accepted command failed with none of these copies,
because the field is still 0 there. The clear is covered by the check after
the accepted retire of stack 2. Some lines of these runs::

    ERROR at 47749.200 ns: retire of retired stack 4 during the walk of stack 2: WALK_STATUS[1] reads 1 and [4:3] reads 2, expected 1 and 1
    ERROR at 47689.200 ns: retire of stack 2 accepted after a refusal: WALK_STATUS[1] reads 0 and [4:3] reads 2, expected 0 and 0
    ERROR at 1499.200 ns: register reset after a refusal: WALK_STATUS[1] reads 0 and [4:3] reads 1 in the first access after the register reset, expected 0 and 0
    ERROR at 431604.200 ns: retire of stack 7, the last stack not retired: WALK_STATUS[1] reads 1 and [4:3] reads 0, expected 1 and 3

Results
-------

On revision 2 the function checks read::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        33 of 33 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  mutants      2 of 2 items passed, 862 s
            note: survivor 7 (all): rtl/top/ssu_stack_map.sv:21: '!retired[candidate]' stuck at 1 ...
            note: survivor 8 (all): rtl/top/ssu_dispatch.sv:227: the value after 'if (!rst_n) begin' stuck at 1 ...
            note: survivor 99 (control): rtl/common/ssu_sync_reset.sv:15: u_port3.u_core_up_sync.meta stuck at 1

============================ ================ ================
``mayfly_ssu`` mutants       bench-3          eco-bench
============================ ================ ================
Every kind                   90% (27 of 30)   93.3% (28 of 30)
Control                      95% (19 of 20)   95% (19 of 20)
============================ ================ ================

The survivors are 7, 8 and 99 of release 1.2's draw, all outside the
register block. Mutant 26 (the remap RAM's enable) was set aside by rule and
redrawn. No mutant of the draw lies in the register block's new logic, so
the changed copies above are the only faults seen in it. Line coverage is
99.3% (1,018 of 1,025) and branch coverage 98.5% (450 of 457). Line 183 of
the register block, the code 3 branch, is not reached by the sign-off runs
and is reached only by ``make refusal-last``, whose coverage is not measured.

The twelve sign-off runs took 18.7 s one after another, from a build made
with the sign-off bench's own build command. The refusal run simulates 48.4 us and took
5.4 s, and ``retire_core_reset`` 5.6 s.

The reference model does not model register reads, so it was not changed.
Gate-level runs of the new cases were not made.
