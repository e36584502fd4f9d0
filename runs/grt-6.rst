grt-6: routability- and timing-driven placement at a target density of 0.50, the denser grid, full gated trees
================================================================================================================

Cause
-----

Route-6's router violations gathered in the crowded middle of the core, where the global routing's congestion map
was darkest, while the east fifth and the south-west corner of the core stayed almost empty (runs/route-6.rst).
Global placement ran for wire length alone at a target density of 0.60, and the cells filled only 45% of the
free area (``GPL-1004``), so the placer packed the logic to 60% where it wanted and left the rest. A target of
0.50 alone had spread the logic but lost 20 to 30 ps of setup at global routing (run grt-1). The sign-off run
so-3 on route-6's views then also failed the clock slew at TT behind the register file's clock gates, whose
tree buffers had been cut to BUFx4, and the static drop at the macros (runs/so-3.rst).

Changes, all in one run
-----------------------

- ``flow/settings.tcl``: ``placement_density`` 0.50.
- ``flow/gplace.tcl``: ``global_placement -routability_driven -timing_driven``, with the global-route layers and
  adjustment (0.25) set before it.
- ``flow/cts.tcl``: the gated trees keep the tree builder's buffers (no cut to BUFx4).
- ``flow/pdn.tcl``: three M5 straps of each net over each macro, M6 straps at 5.4 um, M7 straps at 10.8 um.

Set-up
------

A worktree of commit 24fe8e1 with those changes, outputs in a folder of its own, 8 threads, from route-4's
scan-flop floorplan (``2_2_scan.odb``, same RTL dd58beb and floorplan and scan stages). Global placement, chain
stitching and placement ran with the old grid. The new grid was then built on the placed database: a one-off
script removed the supply wires and pins and ran the new ``pdn.tcl`` on it (``PSM-0040``: every supply shape
connected). The grid draws no cells and the placer does not read it, so this equals a floorplan built with
the new grid up to the order of objects in the database. Clock trees and global routing followed.

Global placement
----------------

Two timing-driven passes and the routability passes (four inflation rounds, weighted congestion estimate 1.12
falling to 1.08) took 1,383 s, against 190 s for route-4's placement for wire length, with a sign-off run on
the machine at the same time. Each timing-driven pass runs repair_design on the placement and keeps its
changes: the first replaced 7,468 cells by 3,983 (``GPL-0109``), 1.8% less area. Placed cells after repair at
placement: 70,719 (route-4's stitched netlist: 71,968).

Figures at global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - grt-5 (0.60, wire length)
     - grt-6
   * - HPWL after legalization
     - 579,081 um (route-4)
     - 471,602 um
   * - clock trees, after repair: setup, hold WNS
     - +12.5, +2.5 ps
     - +14.8, +2.4 ps
   * - global routing round 1: setup, hold WNS
     - -33.0, -14.8 ps
     - -47.4, -3.9 ps
   * - round 2
     - +25.1, -4.0 ps
     - +4.7, -4.0 ps
   * - round 3
     - +24.2, -3.1 ps
     - +13.4, -2.0 ps
   * - round 4 (the last)
     - +23.2, +1.1 ps
     - +9.5, -1.1 ps
   * - wire length, last global routing
     - 895,667 um
     - 767,890 um
   * - cells (no taps), hold buffers, BUFx12
     - 80,305, 3,917, 157
     - 77,110, 3,807, 1,071
   * - SLVT share
     - 15.5%
     - 9.7%
   * - densest 10 um bin, bins over 75% (``make density``)
     - 86.7%, 6
     - 69.0%, 0
   * - most signal pins in a 10 um bin
     - 1,866
     - 1,588

Layer usage at the last global routing, against route-4's (grt-5 used the same layers):

::

   Layer         Resource        Demand        Usage (%)        route-4 usage (%)
   M2              723787        285788           39.49%           37.51%
   M3              985727        406140           41.20%           42.92%
   M4              769349        188189           24.46%           29.32%
   M5              767708         89458           11.65%           21.27%
   M6              538754         87026           16.15%           26.31%
   M7              537220          3276            0.61%            5.55%
   Total          4322545       1059877           24.52%           28.83%

No layer overflows. The denser grid takes 6% of the M6 and M7 resources; the shorter nets use the upper layers
much less. Global routing still needed extra iterations in each round to remove overflow, as in route-4.
The last round left setup and hold within 10 ps of their targets, for the routed ECO.

.. image:: img/grt-6-congestion.png

The congestion map (supply nets hidden) shows the logic over the whole core. Three darker patches remain: two
in the west half between the input FIFO macros and the parameter RAMs, and one in the centre; the densest
bins with the most pins (x 40 to 50 um, y 70 to 80 um) lie in the first.

Detailed routing of this database is run route-7.
