grt-3: each clock gate's flops inserted into one walk of the band
=================================================================

A trial from route-4's global placement (``3_1_gplace.odb``, target density 0.60) with the stitch stage of commit
309305a: each band is walked once in route-4's snake order, the free clock's flops in that order, and the
first time the walk meets a flop behind a clock gate, all of that gate's flops in the band follow before the walk
goes on. Then placement, clock trees and global routing with the flow of commit 8b50f70, 8 threads, in a folder
of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - grt-2
     - grt-3
   * - chain links between different clock nets
     - 7,278
     - 899
     - 1,001
   * - total chain length, flop to flop (Manhattan)
     - 36,960 um
     - 87,077 um
     - 70,008 um
   * - links with a hold buffer after the clock trees
     - 2,412
     - 173
     - 341
   * - clock trees: hold endpoints before repair, hold buffers
     - 3,320, 2,018
     - 1,074, 262
     - 1,251, 322
   * - clock trees, after repair: setup, hold WNS
     - +10.8, +1.6 ps
     - +8.3, +3.5 ps
     - +9.0, +2.9 ps
   * - cells after the clock trees
     - 79,538
     - 77,582
     - 77,508
   * - densest 10 um bin after the clock trees, bins over 75%
     - 89.3%, 7
     - 64.5%, 0 (at density 0.50)
     - 87.8%, 3

Setup after repair at placement was +0.3 ps, as in route-4. The shift simulation (``tests/scan/run.sh`` on a
netlist written from grt-3's ``3_2_stitch.odb``) passed all eight chains, and with ``--bad-input`` it failed
chain 2 alone, as it must.

The one walk keeps the hold buffers almost as low as grt-2's two walks, for a fifth less chain wire. The densest
bin, north of the front specular RAM of version 0 at x = 140 um and y = 50 um, stays near 88%: what packs it is
not the scan hold repair, and it is not found yet.

Global routing of the repaired placement then needed over 20 extra iterations to remove overflow (route-4 needed
five), and ended without overflow but at 969,998 um of wire against 895,447, with setup at -112.9 ps and hold at
-108.7 ps before repair (route-4: -27.9 and -12.1 ps). The cause of the large hold miss was not read out. The
trial was stopped in its first repair round. The longer chain wire loads the flops' functional outputs too (the
SI pin hangs on QN) and crowds the routing, which outweighs the hold buffers saved, so the flow goes back to
the chain order by location; an order that also bounds each link's length is still to be tried.
