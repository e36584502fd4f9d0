eco-3: the ECO stage of eco_a, every signal net routed again along its guides; the routed ECO's repair
=======================================================================================================

Run
---

``make build/rev/eco_a/flow/6_final.gds`` of commit 48ae717 (the ECO stage of commit fb0fdeb) on so-9's base
design, alone on the machine, then the routed ECO's repair of commit ca68582 on the stage's routed database
(``make build/rev/eco_a/flow/repair/5_2_eco.odb``, two starts), then the final stage by hand on the stage's own
routed database, since the repair did not route clean. The final database is signed off in run so-10.

Logic patch and placement
-------------------------

As eco-1 and eco-2, count for count: 478 changed endpoints, 3 new registers, 271 instances added by the logic
patch, 217 of the 386 gates without loads reused and 169 removed, the new flops on ``clknet_leaf_404`` and
``clknet_leaf_406`` of ``core_clk`` and on chains 1, 0 and 2, and every endpoint of the patched database equal to
the patched netlist over 4,096 random patterns. Timing repair on the placement estimate took setup from -621.6 ps
over 439 endpoints to +13.9 ps (10 buffers, 128 cells resized), its worst endpoint ``u_seq.current_step[4]_reg``;
hold repair stopped short on RSZ-0064 with 10 endpoints inside its margin.

::

   instances added 281, moved 3, removed 169, resized 44 (limit 300 added or moved)
   nets changed 988, every signal net routed again along its guides (routed 76976 violations 0 unrouted 0 minutes 80.5)

Detailed routing
----------------

76,976 signal nets routed again on 12 threads, alone on the machine, peak 32.9 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
     - base (so-9)
   * - 0
     - 29,334
     - 18.7
     - 28,806 in 16.9
   * - 1
     - 4,991
     - 27.8
     - 4,886 in 22.3
   * - 2
     - 3,761
     - 19.6
     - 3,720 in 16.0
   * - 3
     - 63
     - 9.1
     - 62 in 7.8
   * - 4, 5, 6
     - 6, 4, 4
     - 1.9
     - 11, 4, 4 in 1.2
   * - 7
     - 0
     - 1.1
     - 0 in 1.2

The stage took 5,301 s (88.4 minutes), 80.5 of them in the router. Its first start, in so-9, was killed for memory
beside the base's sign-off.

Extracted timing of the stage's routed database
-----------------------------------------------

::

   setup WNS -68.1 ps (SS), hold WNS 1.7 ps (FF), extracted
   select path slack 8.7 ps (SS, extracted)

Setup misses at 7 endpoints by 113.5 ps in all, all of them ``u_seq.current_step`` bits (-68.1, -19.1, -18.5,
-6.2, -2.7 ps for bits 4, 5, 6, 124 and 24). The worst path runs from ``u_seq.fetch_pc[3]_reg`` through the
issue logic into ``eco_a_cell_406``, over R cells: an AND2x2 of 13 loads takes 199 ps, and eight R gates after it
about 490 ps. 57 pins exceed the 320 ps slew limit on three nets: the core reset synchronizer's output of 27
loads (``_000630_``, up to 408 ps, one of them ``eco_a_cell_406/B2``), a net of 10 loads driven by an INVx1 R
(``_052681_``, up to 401 ps) and ``eco_a_cell_331_out``, 17 loads driven by an AO21x1 R (up to 336 ps). An
earlier version of this record put the 408 ps on the 17-load net; the sign-off's slew report of so-10, read
again in eco-4, puts it on the reset net. The placement
estimate, which leaves out the wire's resistance, had those paths at +13.9 ps and above; route-9's two slow nets
had the same cause.

The issue select path (``u_seq.u_issue.last_issued[0]_reg`` into a parameter RAM's read address) keeps 8.7 ps:
the round-robin select took about 212 ps of the 220.5 ps that the base kept on it at global routing (route-10),
more than the 120 ps that the specification's margin set aside for it. It meets.

The routed ECO's repair
-----------------------

The base flow's routed ECO (``flow/route_eco.tcl``) then ran on the stage's routed database in a folder of its own.
Its first start split the 27-load reset net in two and left the other two nets as too few to split; it was stopped
before routing, and the routed ECO was given the upsizing of such a net's driver (commit ca68582). The second
start:

::

   routed ECO round 0: setup WNS -68.1 ps, hold WNS 1.7 ps, 57 slew, capacitance or fanout violations (extracted)
   routed ECO: _000630_ split into 2 groups of its 27 loads
   routed ECO: _052681_ has 10 loads, too few to split: its driver _110030_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R
   routed ECO: eco_a_cell_331_out has 17 loads, too few to split: its driver _108857_ from AO21x1_ASAP7_75t_R to AO21x2_ASAP7_75t_R
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   routed ECO: 6 new or resized cells, 14 nets changed

Timing repair on the extracted parasitics put setup at +6.5 ps (estimate). The 14 nets were routed beside the held
wiring of 77,061 others (1.89 million special shapes):

.. list-table::
   :header-rows: 1

   * - attempt
     - keep-outs
     - router's markers by iteration
     - checker's markers against held nets
   * - 1
     - 0
     - 87, 2, 0
     - 7
   * - 2
     - 7
     - 90, 5, 0
     - 5
   * - 3
     - 12
     - 93, 6, 1, 0
     - 2
   * - 4 (uncapped)
     - 14
     - 93, 9, 4 (7 times), 11, 11, 3 (5 times), 7 (11 times)
     - not reached

The last attempt stayed at 3 to 11 markers for 24 iterations and was stopped, so no repaired database came of
it. As in eco-1, each keep-out that the checker's markers became narrows the router's room near the change, and
the router's own markers then rise.

The final stage
---------------

The final stage (``flow/final.tcl`` with ``FINAL_INPUT`` set to the stage's routed database) wrote the database,
netlist, DEF and GDS that so-10 signs off. This is not what ``make`` builds: make's final stage of a revision
reads the repair's database.

.. image:: img/eco-3.png
