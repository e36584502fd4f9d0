eco-2: the ECO stage of eco_a routing every signal net again along its guides (interrupted)
============================================================================================

Run
---

A probe of the routing step on eco-1's database, then ``make build/rev/eco_a/flow/5_2_eco.odb`` of commit fb0fdeb
(the ECO stage with ``flow/eco_reroute.tcl``, committed with this record) on the base's final database of so-8, with
the base's stages taken as built. The machine was shut down in the router's second iteration, so no eco_a
database, extraction or sign-off came of it, and its logs went with the machine. The figures below were read off
the logs while the run was going.

Probe: the unchanged nets as regular wiring
-------------------------------------------

eco-1 found that the router checks corner spacing against no special wiring, so its held nets cannot be special.
The probe ran the routing session on the database of eco-1's fourth attempt (1,043 nets without wires) with every
other signal net kept as regular wiring whose guides were taken off, on 12 threads:

- pin access took 1 min 43 s;
- the first pass reached 90% after 13 min 53 s with 3,285 violations;
- the router then stopped with ``DRT-1231 Pin u_orf.g_slot[0].g_bank[4].g_register[4].g_present.value[2]_reg/SE
  does not have access point``, on a scan enable pin that the change does not touch, as reco-1 had;
- the session peaked at about 33 GB.

The router works over every window with wires in its first pass, so holding the unchanged nets as regular wiring
costs about as long as routing them, and it stops on pins of held nets whose access it no longer has. The ECO
stage therefore routes every signal net again along its guides.

The ECO stage
-------------

The logic patch and placement gave eco-1's figures, count for count: 478 changed endpoints, 271 instances added,
217 of the 386 gates without loads reused and 169 removed, the three new flops on ``clknet_leaf_404`` and
``clknet_leaf_406`` of ``core_clk`` and on chains 1, 0 and 2; timing repair on the placement estimate inserted 10
buffers and resized 128 cells for 439 endpoints, and hold repair stopped short on RSZ-0064 as in eco-1. 988 nets
changed.

The routing session (``flow/eco_reroute.tcl``) found 76,976 signal nets with guides, removed 75,986 wires and 264
stored access points, and started routing 7 minutes after the stage began.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
     - route-10, same iteration
   * - 0
     - 29,334
     - 16.7
     - 28,806 in 22.7
   * - 1
     - 10,094 at 80% of the iteration
     - about 19 when the machine was shut down
     - 4,886 in 29.7

The first iteration followed route-10's first iteration within 2% of its count and took 6 minutes less. The second
was not finished. The next run of the stage, in the session after, is run eco-3.
