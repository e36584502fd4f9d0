place-1: placed design at 900 MHz
=================================

The RTL of commit dd58beb (38 registers a slot, NUM_PIPES = 4) through ``make place`` with the flow of commit
2a40bb2: synthesis with ``-nordff``, floorplan, scan flop swap, global placement for wire length, repair at SS and
detailed placement. Slack is at SS with 5% derates, the locked uncertainty, scan flops and clock gates, ideal
clocks and placement parasitics.

::

   setup WNS 27.3 ps, TNS 0.0 ps (SS)
   hold WNS -17.8 ps, TNS -2827.3 ps (FF, ideal clocks)
   select path slack 168.8 ps (SS)
   utilization 47.3% (cells, taps and macros over the core), cell density 39.3% outside macros
   cells 72782 placed (taps 5566 not counted), macros 14, SLVT 17.6%
   cell area 11000.6 um2, core 31940.5 um2
   global route overflow 0
   stage seconds: synth 292 floorplan 157 scan 32 place 348

The placed-timing goal (worst setup slack no worse than -55 ps) is met with 82 ps to spare, and repair_design
alone closed setup: repair_timing found no violation. Worst slack by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - worst (ps)
     - endpoint
   * - register file
     - 27.3
     - ``u_orf.port_value[92]_reg/D``
   * - FMA pipes
     - 34.9
     - ``g_pipe[0].u_fma.in_write_reg/D``
   * - input FIFO
     - 36.7
     - ``u_in_fifo.stored[2]_reg/D``
   * - sequencer
     - 107.4
     - ``u_seq.slot_valid[1]_reg/D``
   * - SFU
     - 111.0
     - ``u_sfu.stage1_segment[2]_reg/D``
   * - parameter RAM write (hclk, bound 1,111 ps)
     - 119.2
     - ``u_param_ram_3.u_macro/wdata_in[22]``
   * - output FIFO
     - 122.5
     - ``u_out_fifo.col_out_data[8]_reg/D``
   * - others
     - 189 and more
     -

The worst path starts at the issue grant register ``u_seq.rd_grant[7]_reg`` and spends about 520 ps in a tree of
fanout-10 buffers before the slot select of the register file reads. Duplicating the grant register for groups of
read ports would take most of that tree out; it is the first RTL change to try if slack shrinks after the clock
tree. The select path, from the slot readiness flops through the fixed-priority select to the parameter RAM
address pins, keeps 168.8 ps, above the 120 ps kept for the round-robin change.

Hold at FF is not repaired yet, since the clock tree does not exist: the 14 worst paths are the macro write data
and address pins (50 ps of hold in the macros' Liberty) fed straight from flops, which hold repair after the tree
will pad. The layout picture is ``img/place.png``; the power straps hide most of the cells in it.

Not checked here: routing, clock tree, parasitics from extraction, hold repair, the scan chains (not stitched yet,
so the floorplan check prints them as left out) and IR drop.
