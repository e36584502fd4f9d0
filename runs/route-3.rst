route-3: one tie cell a load, stopped by hand in detailed routing
=================================================================

Run route-2's database up to stitching (``build/flow2``), then the place stage of commit 2e29f94, which splits
both tie nets before repair, and the clock, global routing and routing stages of that commit, in
``build/flow3``.

::

   [INFO RSZ-0042] Inserted 209 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 388 tie TIEHIx1_ASAP7_75t_L instances.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - cts, after repair
     - +12.9
     - -2.3
     - 1,205 hold buffers
   * - route_global, before repair
     - -46.3
     - -22.9
     - no overflow
   * - route_global, after repair
     - +30.0
     - +5.0
     - 270 setup endpoints, 340 hold buffers
   * - route, second global routing
     - -3.1
     - -21.9
     - no overflow, TNS -3.1 ps

Detailed routing failed again at input FIFO RAM 0, on the same pins as in route-2 and in the same worker boxes:

::

   Failed to find a path between pin u_in_fifo.u_in_fifo_ram_0.u_macro/raddr_in[3] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net net1873 in worker of routeBox ( 23940 111720 ) ( 27930 115710 ).
   Failed to find a path between pin u_in_fifo.u_in_fifo_ram_0.u_macro/wmask_in[60] and source aps:
   Failed to find a path between pin u_in_fifo.u_in_fifo_ram_0.u_macro/rdata_out[42] and source aps:

The run was stopped there, before the end of its first pass. The shared tie net was therefore not the cause, or
not the only one: the write-mask pin now has a tie cell of its own and still fails, and so do a read address pin
and a read data pin with ordinary nets. The failures repeat at the same pins of the same macro from run to run,
with other placements around them, so the next step is to look at those pins' access points and the metal beside
them in the worker boxes (23.94 to 27.93 um in x) rather than at the nets. Splitting the tie nets stays in the
flow, since the stock flow does the same and a 389-pin constant net serves no purpose.

The worst hold after the second global routing (-21.9 ps) is larger than in route-2 (-9.2 ps), and would need the
hold repair on the routed database that the flow does not have yet.
