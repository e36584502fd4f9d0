grt-1: global placement at a target density of 0.50
===================================================

A trial from route-4's scan-flop floorplan (``2_2_scan.odb``) through global routing, in a folder of its own,
with the flow of commit 60b7d07 and one change: ``placement_density`` 0.50 in place of 0.60 in
``flow/settings.tcl``. Chains stitched by location as in route-4. 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (0.60)
     - grt-1 (0.50)
   * - densest 10 um bin at placement (``make density``)
     - 67.8%
     - 56.8%
   * - densest bin after the clock trees, bins over 75%
     - 89.3%, 7
     - 69.5%, 0
   * - HPWL after legalization
     - 579,081 um
     - 637,680 um
   * - setup WNS after repair at placement
     - +0.3 ps
     - +0.2 ps
   * - clock trees: hold endpoints before repair, hold buffers
     - 3,320, 2,018
     - 3,069, 2,115
   * - clock trees, after repair: setup, hold WNS
     - +10.8, +1.6 ps
     - +8.3, -1.9 ps
   * - global routing round 1: setup, hold WNS
     - -27.9, -12.1 ps
     - -47.3, -18.2 ps
   * - round 2
     - +24.5, -10.1 ps
     - +18.8, -6.8 ps
   * - round 3
     - +23.4, -1.2 ps
     - -3.4, -15.3 ps
   * - round 4 (the last)
     - +11.6, -3.2 ps
     - -21.0, -5.5 ps

Spreading the logic over the empty east fifth of the core takes the densest bins well below route-4's, for 10%
more wire length. It does nothing for the hold buffers, which come from the scan chains (see grt-2), and the
rounds of global routing and repair ended further from timing than route-4's (-21.0 ps setup after the last
round). Detailed routing was not tried on it, so whether the lower density shortens the router's passes is not
shown.
