synth-2: pipe count
===================

With the 39-register schedule we synthesized NUM_PIPES = 3 and 4 with ABC's buffering and sizing left out, to
compare the settings on equal terms.

.. list-table::
   :header-rows: 1

   * - NUM_PIPES
     - flops
     - clock gates
     - standard cells
   * - 3
     - 12,683
     - 320
     - 61,226
   * - 4
     - 12,929
     - 312
     - 66,770

A pipe costs about 5,500 cells with its operand selection. No setting reaches 50,000 placed cells: three pipes is
the nearer one, but it can't meet the specification's 99 cycles per vertex, since eight point lights need 36
multiply-adds each plus 15 for the tail, 303 in all, which is at least 101 steps of three operations. Four pipes is
the smallest setting that meets the goal (the sequencer model gives 94.1 cycles, the workload run 95), so the
design keeps the planned NUM_PIPES = 4 and the size estimate is corrected to about 73,000 placed cells (place-1).
Nothing was padded or cut to move the count.
