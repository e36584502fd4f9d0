synth-1: first synthesis at full size
=====================================

The first synthesis of the whole block, with the first schedule (52 registers a slot) and NUM_PIPES = 4, gave
81,334 standard cells against the planned 50,000.

::

   flops                       15440
   clock gates                   416
   buffers and inverters       12524
   cells 81348 (standard cells 81334, macros 14)
   SLVT share 16.8%

Nearly two thirds of the flops were the register file (8 slots x 52 registers x 24 bits = 9,984), and a quick
synthesis of ``vle_orf`` alone gave about 34,800 cells, most of it the slot, port and operand muxes. The schedule
generator had been told to minimize steps first, so it kept many lights in flight and many temporaries alive.
ABC's buffering added another 12,500 buffers and inverters.

We made the register count a primary objective of the scheduler, within the 99-cycle limit, which brought the file
to 39 and then 38 registers a slot (synth-2, place-1). The floorplan of this run (core 277.6 x 138.8 um at 45.5%)
served the placement probes.
