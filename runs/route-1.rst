route-1: first routing, stopped in detailed routing
===================================================

The first pass through routing started from the clock tree of run cts-1 (netlist of ``-nofsm`` synthesis,
commit 7e42a30). Global routing on M2 to M7 with a 25% capacity reduction per layer needed 11 extra iterations
and then ended without overflow:

::

   Total          4375789       1300227           29.71%             0 /  0 /  0
   worst slack max -115.9
   worst slack min -24.3

The worst paths were the issue grant's fanout into the register file's read stage (``u_seq.rd_grant[1]_reg`` to
``u_orf.port_value[165]_reg``, -113 ps) and the retire pointer into the input FIFO's flags (-116 ps). Repair on the
global-route parasitics took setup to +5.1 ps (335 endpoints) and hold to +5.0 ps (465 hold buffers). Three faults
followed, each fixed in the flow:

1. ``global_route -end_incremental`` after that repair stopped with
   ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (127, 184) usage=65535 limit=3300``.
   The flow now writes the repaired placement (``5_1_grt.odb``) and routes it globally again from scratch.
2. That second global routing chose other detours, and the worst setup slack went from +5.1 to -62.6 ps (TNS
   -1.3 ns). The repair before it now keeps a setup margin of 30 ps.
3. Detailed routing stopped at 20% of its first pass, at 25 GB, with
   ``[ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_411_core_clk_regs``, the leaf that also
   clocks ``u_spec_ram_back_v1``. Clock nets were held to M4 and above, so the only way into the macro's M4 clock
   pin ran along the channel's M4, which every one of the pair's signal pins also uses. The routing stage now lets
   clock nets use M2 and M3 as well.

The detailed routing option ``-bottom_routing_layer`` is no longer accepted (DRT-0509); the router now takes its
layers from ``set_routing_layers``. Fill before detailed routing placed 523,702 filler cells.
