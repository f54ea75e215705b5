Testbench against the partition's mutants
=========================================

Runs: ``signoff run signoff/ssu_port.toml --only mutants`` and
``signoff run signoff/mayfly_ssu.toml --only lock,design,bench,mutants``,
before and after the bench changes of commit ``a72054e``.

The first whole sign-off run of the routed partition caught 25 of 30
mutants in the draw of every kind (83.3%, limit 85%) and 17 of 20 in the
control draw. The bench now checks at the top pins only, because the bench
may not reach inside the design:

- The workload run sends lone requests into ports 0 and 7 at every phase of
  the core clock against the stack clock and requires the same stack-side
  latency at every phase. Without the input bypass, port 0 read 5 5 4 5 5
  cycles in place of 4 4 4 4 4.
- The reference model rejects a flush that reaches a stack a second time
  with no reset between.
- The stack controller model rejects a flush that meets an outstanding
  access to its group, and the retire run now retires stack 0 with two
  writes held there for 1,000 stack cycles.
- The stack-reset run releases the reset 40 times for 2.5 to 6.4 core
  cycles, so that some releases end while a flush is pending.

============================ ================ ================
Configuration                Before           After
============================ ================ ================
``ssu_port``, every kind     83.3% (25 of 30) 93.3% (28 of 30)
``ssu_port``, control        85% (17 of 20)   95% (19 of 20)
``mayfly_ssu``, every kind   90% (27 of 30)   90% (27 of 30)
``mayfly_ssu``, control      95% (19 of 20)   95% (19 of 20)
============================ ================ ================

Three survivors are left and listed. Mutant 15 (doomed entries looked up as
live) needs a response for a tag whose error is still pending, which a
stack reset makes impossible, since it empties both FIFOs and resets the
controller. Mutant 91 (an abort taken while the stack side is back in
reset) changes only which cycle reports an abort that the next reset aborts
again, and nothing differs at the pins. Mutant 11 (no scan clock at the
stack clock mux) needs traffic in test mode with ``scan_en`` low, which the
specification does not define, so no run tests it.

The ten runs simulate 92.1 us in all and took 17.4 s in the sign-off
simulator.
