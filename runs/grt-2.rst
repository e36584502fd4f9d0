grt-2: scan chains kept together on each clock net
===================================================

A trial from grt-1's global placement (target density 0.50) through global routing, in a folder of its own, with
the stitch stage changed: within each chain's band the flops on one clock net (one clock gate's output, or the
free clock) run together, each net's flops in the band's snake order and the nets in the order of their flops'
mean place along it. The other stages are those of commit 8b50f70. 8 threads.

Cause
-----

In route-4, 3,174 of the 4,040 hold buffers drove a scan flop's SI pin. A probe of route-4's clock tree database
(``4_cts.odb``) sorted the chain links by whether both flops hang on the same clock gate (or both on the free
clock): of 7,278 links between different clock nets, 2,297 had a hold buffer; of 5,451 links on one net, 115. The
design has 304 clock gates of 24 flops each (the operand register file) and 5,301 free core_clk flops, and
stitching by location alone crossed from one gated branch to another at most links, where the tree's coarse
balance of gated against free branches leaves more skew than a flop-to-flop SI path has delay.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - grt-1
     - grt-2
   * - chain links between different clock nets
     - 7,278
     - not counted
     - 899
   * - links with a hold buffer after the clock trees
     - 2,412
     - not counted
     - 173
   * - clock trees: hold endpoints before repair, hold buffers
     - 3,320, 2,018
     - 3,069, 2,115
     - 1,074, 262
   * - clock trees, after repair: setup, hold WNS
     - +10.8, +1.6 ps
     - +8.3, -1.9 ps
     - +8.3, +3.5 ps
   * - cells after the clock trees
     - 79,538
     - 79,544
     - 77,582
   * - densest 10 um bin after the clock trees
     - 89.3%
     - 69.5%
     - 64.5%
   * - total chain length, flop to flop (Manhattan)
     - not counted
     - 37,091 um
     - 87,077 um

The shift simulation (``tests/scan/run.sh`` on a netlist written from grt-2's ``3_2_stitch.odb``) passed all eight
chains, and the floorplan check with chains and the design metrics passed on that database.

The cost is chain wire: each band is now walked twice, once for the free flops and once from gate to gate, with a
jump at each change of net. At the first global routing the worst setup path was a flop whose QN drove 41 fF
through such a jump (535 ps slew). Global routing ended its rounds far from timing, and the trial was stopped in
its third round:

.. list-table::
   :header-rows: 1

   * - global routing
     - setup WNS (ps)
     - hold WNS (ps)
   * - round 1
     - -138.9
     - -15.1
   * - round 2
     - -53.4
     - -21.3

Total global-route wire length was 1,046,091 um in round 2, against 895,447 um in route-4's last round; the
lower density (grt-1) and the longer chains both add to it. grt-3 tries an order that walks each band once.
