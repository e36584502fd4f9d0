grt-5: the register file's gated trees on BUFx4
===============================================

Route-4's densest bins held the operand register file's clock gates side by side, each with a BUFx12 root buffer
(route-4's record). A probe of route-4's clock-tree database found the same shape under all 304 gates: the gate
drives one BUFx12, which drives two more BUFx12, each with its share of the 24 flops below it, so 912 of the
design's 1,069 BUFx12 served 24-flop gated nets. The clock tree stage of commit 8b66126 was changed to cut every
buffer below a clock gate to BUFx4 after the tree is built and before timing repair (992 buffers in all, since some
gated trees are deeper), and ran from route-4's placed database (``3_place.odb``), then global routing as in
route-4, with 2 threads in a folder of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - grt-5
   * - clock trees, after repair: setup, hold WNS
     - +10.8, +1.6 ps
     - +12.5, +2.5 ps
   * - clock trees: hold endpoints before repair, hold buffers
     - 3,320, 2,018
     - 3,262, 2,053
   * - densest 10 um bin after the clock trees, bins over 75%
     - 89.3%, 7
     - 85.2%, 6
   * - global routing, round 1: setup, hold WNS
     - -27.9, -12.1 ps
     - -33.0, -14.8 ps
   * - global routing, last round (4): setup, hold WNS
     - +11.6, -3.2 ps
     - +23.2, +1.1 ps
   * - hold buffers added in the three repair rounds
     - 809
     - 763
   * - cells after global routing, hold buffers, BUFx12, SLVT
     - 80,456, 4,040, 1,069, 15.4%
     - 80,305, 3,917, 157, 15.5%
   * - densest 10 um bin after global routing, bins over 75%
     - 91.0%, 11
     - 86.7%, 6
   * - global routing: wire, overflow, extra iterations in the last round
     - 895,447 um, 0, 5
     - 895,667 um, 0, 4
   * - core_clk flop skew, insertion at SS (project clock report, global-route parasitics)
     - 94.2, 399.4 ps
     - 82.4, 398.7 ps

Both rows of timing come from the flow's own estimates (global-route parasitics). The last global routing met
setup and hold, so the routed ECO would start with nothing to repair at the global-route figures, and the
gated branches' skew fell. The densest bin (x = 140 um, y = 50 um) is thinner but still at 86.7%: its 133 scan
flops alone fill 48.5% of it. The change is taken into the flow; grt-5 was not routed in detail.
