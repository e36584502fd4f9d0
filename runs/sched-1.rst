sched-1: the parameter row bound
================================

The first schedules ran every light through one uniform program that covers point, directional and spot lights.
The sequencer model showed that it could not meet 99 cycles per vertex at eight lights:

.. list-table::
   :header-rows: 1

   * - schedule
     - registers a slot
     - steps, 8 lights
     - fixed priority
     - round robin
   * - densest found
     - 67
     - 100
     - 110.2
     - 100.6
   * - fewest registers within 104 steps
     - 39
     - 104
     - 129.1
     - 104.6

A step reads one parameter row, and the spot path (the S.VP chain, the cutoff and the spot exponent) forced about
twelve row-reading steps a light, which sets a floor of 99 steps before any issue loss. Point and directional lights
spend those steps on a spot factor of 1. We added a second program family without the spot operations, selected
per draw by LIGHT_MODEL bit 1 (SPOT). Its 4-pipe schedule places each light from one fixed pattern in which every
step is four cycles after the last, so two slots interleave without loss under fixed priority:

::

   point family, 4 pipes: 93 steps for 8 lights, 38 registers a slot
   fixed priority 94.1 cycles per vertex, round robin 93.6
   uniform family, 4 pipes: 103 steps, fixed priority 123.5, round robin 103.6

The workload run prints ``FIGURE vertex_cycles_8l 95``. Draws with spot lights stay above 99 cycles, which the
specification states; the goal is for eight point lights.
