cts-1: clock trees and hold repair
==================================

The clock stage (``flow/cts.tcl``) takes the macro clock pins off their nets, builds both trees in LVT buffers
(BUFx4 to BUFx12, root BUFx12) with the clock wires estimated on M5, and hangs each macro pin on the nearest leaf
of its own clock that drives flops. The SDC is then read again with ``clock_tree_built`` set, so that the port
budgets follow the tree, and setup and hold are repaired with both corners loaded.

A first trial on the placed database of the stitched run used a hold margin of 15 ps. Repair then started from
9,079 endpoints and took about 13,000 cells (the cell count went from 75,558 to 88,832), and still ended at

::

   final |       0 |      63 |            0 |    +6.2% | -39.800 | -592.172 | u_param_ram_0.u_macro/wdata_in[49]

Counting the violations on that tree before repair at a margin of 0 ps gave about 2,000 endpoints: 1,101 scan
inputs (worst -48.7 ps), 224 flop data pins (worst -69 ps, the link input registers behind input ports with no
minimum delay) and the macro write pins (worst -52 ps). The trial also hung the parameter RAMs' write clocks
47 to 94 um from the nearest ``hclk`` leaf, since the few ``hclk`` flops sit at the west edge.

The stage now repairs hold to a 5 ps margin, frees the kit's hold buffers HB1xp67 to HB4xp67 for hold repair
alone, and puts a BUFx4 beside any macro clock pin more than 25 um from its leaf. Run cts-1 then gave:

::

   Found 144 endpoints with setup violations.   0* ... -34.783 ... u_orf.port_value\[58\]_reg/D
   Found 3139 endpoints with hold violations.   0  ... -106.294 ... u_in_fifo.link_data[174]_reg/D
   Inserted 3201 hold buffers.                  final ... 5.002 ... value[0]_reg/SI
   worst slack max 12.0
   worst slack min 1.3
   tns max 0.0

The four parameter RAM write clocks each have their own buffer (40 to 87 um from the leaf), and the other 20
macro clock pins sit 2.6 to 16 um from theirs. The project's clock report (``make clock_report``) on this
database, placement parasitics, SS:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion min / mean / max (ps)
     - skew, all sinks / flops only (ps)
     - macro pins against flops, mean (ps)
   * - core_clk
     - 12,729
     - 275.1 / 402.9 / 462.4
     - 187.2 / 95.6
     - +40.5
   * - hclk
     - 198
     - 170.3 / 175.5 / 274.6
     - 104.3 / 8.3
     - +97.5

The spread over all sinks counts the clock gates, which sit one level up the tree by design, and for ``hclk`` the
four parameter RAM write clocks, which arrive about 97 ps after the ``hclk`` flops through their long wires and
own buffers. That lateness helps the write data's hold at the RAMs and costs setup on the 1,111 ps write bound. The 95.6 ps among
the flops comes from the gated branches of the register file, which the tree builder balances only coarsely
against the free branches. The stage took 802 s.
