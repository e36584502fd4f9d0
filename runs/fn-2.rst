fn-2: exact latency of a single vertex
======================================

The two arithmetic-free survivors of fn-1 changed when steps issue, not what they compute: a distance bit of the
point program's ROM, and the program family loaded into slot 0. A vertex alone in the engine issues every step at
its least distance, so its latency is exact, and the specification now states it (5 + 369 + 9 + 6 = 389 core
cycles for eight point lights). The workload run checks it on eight single vertices, one in each slot. With the
figure set one cycle short the run fails on every one of them:

::

   ERROR [core cycle 26756, hclk cycle 11891] vertex 160 alone took 389 cycles, expected exactly 388

``signoff run signoff/vle.toml --only lock,design,bench,mutants`` then gave:

::

   PASS  bench        15 of 15 items passed, 33 s
   FAIL  mutants      2 of 3 items passed, 331 s
           fail pending/all: nothing fails under the pending row vle:mutants:all: remove the row

so the general draw reached its bar (26 of 30) and the pending row was removed. The control draw passed with two
survivors. Still surviving, and listed as weaknesses of the bench: the FMA sticky constant and overflow compare
of pipe 3 and the SFU's LOG2 and interpolation offsets (one-ulp faults that the unit benches catch), the reset
value of the step fetch's valid flop, and slot 0's program family load (the latency check did not catch it,
because that slot's family register already holds the point family from its reset).
