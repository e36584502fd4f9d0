fn-1: testbench and mutants
===========================

``signoff run signoff/vle.toml --only lock,design,bench,mutants`` on the tree of commit dd58beb, 8 minutes 45
seconds on four cores.

::

   PASS  bench        15 of 15 items passed, 43 s
   FAIL  mutants      1 of 2 items passed, 523 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The control draw passed. Of the six survivors in the general draw, four are one-ulp faults: the addend sticky
constant and the overflow compare of an FMA pipe, and the LOG2 offset and the interpolation offset of the SFU. The
unit benches of those units catch every one of them, but a one-ulp change of an intermediate value seldom moves an
8-bit color, so the top-level bench misses them. The other two were an output clamp constant (no case drove every
output channel to 1.0) and a distance bit of the point program's ROM. The next cases added a saturation folder
that drives all twelve channels to 1.0 and more vertices near the cone edge and the rounding boundaries, and the
bench's own run then caught 25 of 30. The remaining four arithmetic faults need vertices chosen so that the faulty
value crosses an output rounding boundary. The item stood in signoff/pending until fn-2.

The same check on a clean checkout of commit 2a40bb2, run by the CI script, caught 25 of 30 in the general draw
and passed the control draw, in 231 seconds on all cores.
