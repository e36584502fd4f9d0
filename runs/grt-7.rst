grt-7: the cells whose own pins break the M2 end-of-line keep-out kept out of synthesis and repair
=====================================================================================================

Cause
-----

After route-7's first iteration, 64% of the router's violations were on M2 and half of those were the kit's
M2 end-of-line keep-out (runs/route-7.rst). A probe read route-6's final database and its router report
(``route_drc.rpt``, 16,240 markers after two iterations) and put each M2 end-of-line keep-out marker into the
row of cells under it, counting the cells whose outline (widened by 20 nm) it touches:

::

   M2 eolKeepOut markers 3768: inside one cell 3519, across two or more cells 75, no cell 174

So the keep-out breaks between the access wires of two pins of the same cell, not between neighbours: spacing
cells apart cannot cure it. By master, markers inside one cell against instances of that master in route-4's
global placement, on which route-6 was built (all three Vt flavors):

.. list-table::
   :header-rows: 1

   * - master
     - markers
     - instances
     - markers per instance
   * - AO221x1
     - 1,194
     - 1,448
     - 0.82
   * - AO222x2
     - 306
     - about 400
     - 0.77
   * - OA222x2
     - 96
     - 151
     - 0.64
   * - AO32x1
     - 207
     - 693
     - 0.30
   * - OA22x2
     - 201
     - 1,198
     - 0.17
   * - AO22x1
     - 165
     - 1,216
     - 0.14
   * - OA211x2
     - 309
     - 2,490
     - 0.12
   * - AO21x1
     - 246
     - 5,552
     - 0.04
   * - SDFHx1
     - 108
     - 12,737
     - 0.01

Three masters break the rule at most of their instances: AO221x1, AO222x2 and OA222x2, six or seven pins in
10 to 12 sites. They have under 8% of the instances listed here but 45% of all the markers inside one
cell.

Change
------

``flow/settings.tcl``: AO221x1, AO222x2 and OA222x2 join the cells kept out of synthesis and of repair, with
AO221x2, which has AO221x1's function and pin order one site wider and which ABC would otherwise take in its
place (not measured itself, since the design had none).

Run
---

The flow of commit e02b3c9 with that change, from synthesis to global routing in a worktree and a folder of its
own, 8 threads, beside route-7's routing and its final stage (the machine was oversubscribed for the first
hour). Unlike grt-6, the power grid was built by the floorplan stage itself. Stage times: synthesis 257 s,
floorplan 147 s, scan 33 s, global placement 1,773 s, stitching 32 s, placement 266 s, clock trees 521 s,
global routing 1,124 s.

Synthesis gave 73,354 standard cells against 71,520: the 1,448 AO221x1 became mostly AO21x1 (7,046 against
5,598) and AO22x1. After placement 72,354 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - grt-6
     - grt-7
   * - clock trees, after repair: setup, hold WNS
     - +14.8, +2.4 ps
     - +31.8, +2.4 ps
   * - global routing round 1: setup, hold WNS
     - -47.4, -3.9 ps
     - -12.4, -12.5 ps
   * - round 2
     - +4.7, -4.0 ps
     - +24.9, -0.5 ps
   * - round 3
     - +13.4, -2.0 ps
     - +24.0, +3.6 ps (met: the last round)
   * - round 4
     - +9.5, -1.1 ps
     - not needed
   * - wire length, last global routing
     - 767,890 um
     - 763,701 um
   * - cells (no taps), hold buffers, BUFx12
     - 77,110, 3,807, 1,071
     - 78,456, 3,529, 1,072
   * - SLVT share
     - 9.7%
     - 10.0%
   * - densest 10 um bin, bins over 75%
     - 69.0%, 0
     - 72.1%, 0
   * - most signal pins in a 10 um bin
     - 1,588
     - 1,531

Global routing met setup and hold in its third round, with more setup slack than grt-6 at any point. Why the
netlist without the AO221 cells has more slack was not traced. The first detailed routing iteration on this
database is recorded below.

First iteration of detailed routing
-----------------------------------

The routing stage of commit ba8c4eb capped at one iteration (``ROUTE_END_ITERATION=0``), 12 threads, with a CI
run beside it for most of the time, only to compare the first iteration with route-7's:

::

   [INFO DRT-0199]   Number of violations = 29094.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
   CutSpcTbl            0      0      0      0    332      0     85      0      6      0      0
   EOL                  0   1426      0    424      0    154      0      7      0      1      0
   Metal Spacing      839   1403      0   2453      0    252      0      9      0      4      0
   Recheck             10   3989      0   2426      0    448      0     49      0      1      1
   Short                0   2873    118    898     43    274      5     12      0      4      0
   eolKeepOut           0   8169      0   1492      0    851      0     33      0      3      0
   [INFO DRT-0267] cpu time = 08:49:02, elapsed time = 00:52:11, memory = 26132.35 (MB), peak = 29187.47 (MB)
   Total wire length = 614443 um.

.. list-table::
   :header-rows: 1

   * - after the first iteration
     - route-6 (grt-5)
     - route-7 (grt-6)
     - grt-7
   * - violations
     - 51,692
     - 33,743
     - 29,094
   * - on M2
     - 27,669
     - 21,494
     - 17,860
   * - M2 end-of-line keep-outs
     - 13,473
     - 11,178
     - 8,169

Without the three cells the M2 keep-out markers fell by 27% and all violations by 14%. M2 still holds 61% of
them, so other cells' pin access breaks the rule too. The same probe on this iteration's report (after one
iteration, so the rates run higher than route-6's after two) put 7,131 of 7,695 M2 keep-out markers inside one
cell, 192 across two cells and 372 under none. By master, markers and instances in this database:

::

   AO21x1      1317   7038 0.19
   OA211x2     1014   2560 0.40
   SDFHx1       759  12732 0.06
   AO32x1       576    881 0.65
   AO22x1       549   2126 0.26
   OR4x1        480   2137 0.22
   OR3x1        456   2341 0.19
   OAI22x1      405   6647 0.06
   AND3x1       312   1637 0.19
   OA22x2       264    599 0.44
   OR5x1        198    430 0.46
   AO33x2        69     52 1.33
   OA33x2        45     39 1.15

No master now stands out as the three did: the markers spread over the common cells, AO32x1, OA211x2, OA22x2
and OR5x1 at 0.4 to 0.65 a cell. Keeping more cells out would cost area and depth for each step, so the next
steps are in the router (pin access points, iterations) rather than in the cell list. Whether the router
converges on this database within a session is not known yet.

