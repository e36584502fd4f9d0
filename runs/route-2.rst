route-2: second routing, stopped in detailed routing at macro pins
==================================================================

The whole flow ran again from synthesis with the netlist that keeps equal registers apart (commit 5700c70) and the
routing stage of commit 1f8e0e6, in ``build/flow2``. Up to global routing it went as planned:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - cts, after repair
     - +12.4
     - -2.3
     - 2,561 hold endpoints, 1,213 hold buffers (kit hold buffers freed)
   * - route_global, before repair
     - -60.8
     - -22.2
     - global-route parasitics, no overflow
   * - route_global, after repair
     - +30.3
     - +5.0
     - 383 setup endpoints, 374 hold buffers
   * - route, second global routing
     - +0.8
     - -9.2
     - no overflow, TNS 0

The 30 ps setup margin absorbed the second global routing's detours this time. Fill placed 527,436 filler cells.
Detailed routing then stopped in its first pass, at 20% and 25 GB, with DRT-0255 on 13 nets, every one at a macro:

::

   Failed to find a path between pin u_in_fifo.u_in_fifo_ram_0.u_macro/raddr_in[3] and source aps:
   ( 625 656 3 ) (Idx) / ( 27930 114684 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net net1277 in worker of routeBox ( 23940 111720 ) ( 27930 115710 ).
   ...
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_521_core_clk_regs in worker of routeBox ( 159600 39900 ) ( 163590 43890 ).

The failing nets belong to five macros: input FIFO RAM 0, output FIFO RAM 0, the front specular RAM of version 1
and the back one of version 0, and a gate beside the back one. In each case the macro's pin edge lies inside a
worker box of 3.99 um, within 1.5 to 2.7 um of its edge (the pins of input FIFO RAM 0 at x = 25.24 um, the box from
23.94 to 27.93 um), and the other end of the connection is an access point on that box edge. The clock net of
route-1 failed in the same way at the other specular RAM. The other nine macros raised no error before the stop,
but the pass had not finished, so that does not show that their pins route.

A trial with the global routing grid's origin shifted by half a box (``global_route -grid_origin {1995 1995}``)
failed at the same pins in the same worker boxes, so the detailed router's boxes do not follow that origin, and
the trial showed nothing about the box edges.

The failing nets themselves point at the cause. Synthesis maps every constant to one of two tie cells, and one
TIEHIx1 drives 389 pins: the 64 write-mask pins of each of the six FIFO macros (tied high in the FIFO wrapper) and
four reset synchronizer pins. A single tie-low drives 210 more. Such a net touches every other pin along a
macro's edge, between the data pins, and the input FIFO RAM 0 failure above is on that net (``_067735_``,
``wmask_in[20]``). The other failing nets run between the two macros of a pair, on the same M4 tracks. The place
stage now gives each tie load its own tie cell beside it (``repair_tie_fanout``), which is how the stock flow
handles constants. Run route-3 showed that this does not cure the fault.

.. image:: img/route-2.png

The picture (``flow/picture.tcl`` on ``5_1_grt.odb``, supply nets hidden) shows the placement that the second
global routing started from. The logic gathers in the middle and around the macro channels, and the east fifth of
the core and the south-west corner hold few cells, since global placement ran at a target density of 0.60.
