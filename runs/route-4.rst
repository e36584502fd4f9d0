route-4: macro pins on the track grid, global routing in rounds, detailed routing unfinished
=============================================================================================

The whole flow ran again from synthesis in ``build/flow``: the RTL of commit dd58beb, the floorplan of commit
8a1185c (macros placed with their pins on the M4 and M5 tracks, clear of the M5 straps) and the global routing
stage of commit e860917 (repair and a new global routing in rounds). Detailed routing ran with the routing stage
of that commit, at 8 threads.

Cause of the DRT-0255 failures
------------------------------

Every pin of the three macro types is a 24 nm square on M4, centred 12 nm in from the macro's edge and at 12 nm
plus a multiple of 48 nm up from its origin (the kit's LEFs). The M4 tracks lie at 12 nm plus multiples of 48 nm
in y, the M5 tracks at 12 nm plus multiples of 48 nm in x. Placed on the site grid alone, as in route-1 to
route-3, the south macros stood at y = 1.080 um, half an M4 pitch off, and the north ones 14 nm off; in x the pin
columns missed the M5 tracks too. A probe of the new floorplan (``2_1_floorplan.odb``) found every signal pin of
all 14 macros on both grids, and no M5 strap within 0.2 um of a pin column; two macros (output FIFO RAM 1 and
parameter RAM 3) moved right past a strap, which widened their channels to 15.19 and 15.29 um.

Detailed routing's first pass, which stopped with DRT-0255 at 20% in route-2 and route-3, completed without it
this time. That is consistent with off-track pins as the cause but not a proof, since the pass's other workers
differ from run to run too.

Figures
-------

The chains hold 5 x 1,793 and 2 x 1,792 flops on ``core_clk`` and 188 on ``hclk``. The shift simulation
(``tests/scan/run.sh`` on a netlist written from ``3_2_stitch.odb``) passed all eight chains.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - place
     - +0.3
     - not timed
     - placement parasitics, ideal clocks
   * - cts, after repair
     - +10.8
     - +1.6
     - 3,320 hold endpoints before repair, 2,018 hold buffers
   * - route_global, round 1
     - -27.9
     - -12.1
     - global-route parasitics, no overflow
   * - round 2, after the first repair
     - +24.5
     - -10.1
     - 515 hold buffers
   * - round 3
     - +23.4
     - -1.2
     - 159 hold buffers
   * - round 4
     - +11.6
     - -3.2
     - 135 hold buffers; the stage stops after three repairs and leaves this to the routed ECO

After global routing the design has 80,456 placed cells (taps left out), 4,040 of them the kit's hold buffers,
and 15.4% SLVT. The last global routing used 29% of the routing resource over all (M2 37.5%, M3 42.9%, M4 29.3%)
with no overflow, after five extra iterations to remove it. Stage times: synthesis 216 s, floorplan 128 s, global
placement 190 s, placement and repair 373 s, clock trees 518 s, global routing in four rounds 1,883 s.

.. image:: img/route-4-congestion.png

The congestion map (``route_global.tcl``, last round, supply nets hidden) shows the macros as full, the logic
between the macro rows in warmer colours than the nearly empty east fifth and south-west corner, and three
dense blobs west of the centre.

Detailed routing
----------------

Fill placed 522,849 filler cells. Pin access and track assignment took a few minutes; the router's first pass
then took 2 hours 3 minutes at 8 threads and ended with 50,753 violations, at a peak of 31.6 GB:

::

   [INFO DRT-0199]   Number of violations = 50753.
   [INFO DRT-0267] cpu time = 13:55:31, elapsed time = 02:02:42, memory = 29837.03 (MB), peak = 31592.12 (MB)

The second pass had reached 10% (still 50,753 violations counted, 6 minutes in) when the run was stopped by
hand, so there is no routed database from this run. At that pace the router would have needed several more hours,
and the trials below promised more.

A count of cell area in 10 um by 10 um bins on ``5_1_grt.odb`` shows why the router works so hard: the densest
bin holds 91 um2 of cells, a dozen more hold 74 to 82 um2, against 50% utilization over the core, and the bins
with the most pins hold over 1,800 signal pins. Global placement runs for wire length only, at a target density
of 0.60, and the clock tree and about 6,000 repair and hold buffers are then legalized into the same places.

Where the density comes from
----------------------------

``make density`` on the placed database (``3_place.odb``, 73,765 cells) finds the densest bin at 67.8% and none
over 75%; on ``5_1_grt.odb`` (80,456 cells) the densest is at 91.0% and 11 bins exceed 75%. The clock trees,
repair and hold buffers thus fill the bins that placement had already made the densest. A probe of the 4,040 hold
buffers on ``5_1_grt.odb`` by what they drive: 3,174 drive a scan flop's SI pin, 740 other logic, 113 macro
inputs, 57 flop D pins and 22 further hold buffers. The hold repair is thus mostly on the scan shift paths, where
each flop's output runs straight to its neighbour's SI and the clock skew between them exceeds the path's delay.
These buffers are not what fills the densest bin, though: with most of them gone (grt-3), the bin at x = 140 um,
y = 50 um still held 87.8% after the clock trees. A listing of that bin on ``5_1_grt.odb`` found 133 scan flops,
36 ICGx1 clock gates and 54 BUFx12 clock buffers (the roots of the operand register file's gated trees, named
``clkbuf_0_u_orf.g_slot[N]...``), 42 hold buffers and 57 OAI22x1: the register file's clock gates sit together
there, and the tree builder puts a large buffer for each gated net beside its gate.

A trial with routability-driven global placement (``global_placement -routability_driven`` after the 25% layer
adjustment, everything else as this run, in a folder of its own) took 12 minutes against 3 and reached 66.7% in
the densest bin at placement, against 67.8%. It was stopped at the clock tree stage, since it does not touch the
density that the buffers add. The trials grt-1 (placement density 0.50), grt-2 and grt-3 (scan chains kept
together on each clock net) followed, each through the clock trees and global routing.
