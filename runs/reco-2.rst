reco-2: the routed ECO with the held nets as special wiring, on route-10
=========================================================================

Run
---

The routed ECO stage (``flow/route_eco.tcl``, detailed routing by ``flow/eco_route.tcl`` and
``flow/eco_drt.tcl``) of commit 2308a4b on route-10's routed database (``5_route.odb``), first as a trial in a
folder of its own (``ROUTE_ECO_ROUNDS=1``), then by ``make`` in route-10's folder, where the stage's input
content had changed and the final and GDS stages followed. Both took the same steps and gave the same counts.
Detailed routing ran on 12 threads, alone on the machine except for the synthesis of the two ECO revisions
(one thread each).

Method
------

reco-1 found that the router, given a routed database, works on the whole block in its first pass, and that a
second run in the same session keeps the first run's wires. The detailed routing of a change now runs in a
session of its own. The stage's session writes the database after incremental global routing, with the changed
nets' wires destroyed, and a list of those nets. The routing session reads it and holds every other signal net:

- its guides are taken off and kept;
- its wire is copied into special wiring of the same net, which the router reads as fixed shapes: each segment
  and via from the wire's path iterator, and each of the router's rectangular patches (which the path iterator
  leaves out) from the wire code;
- the wire itself is detached from the net, its pins and the net are marked special.

The stored access points of the last full routing are removed, the router runs, then each held net loses its
special wiring, gets its own wire and guides back, and the session checks that every held wire is as before and
every changed net has a wire. It places fill, connects the supplies, checks antennas and writes the routed
database. Extraction and timing read that database in sessions of their own.

Three trial starts of the routing session on the same input found the steps that the last two bullets name:

.. list-table::
   :header-rows: 1

   * - start
     - held nets
     - outcome
   * - 1
     - special wiring, wire kept on the net
     - 0 violations after 41 s of routing, then signal 11 in ``dbITerm::setAccessPoint`` while the router wrote
       its access points back
   * - 2
     - as 1, pins marked special as well
     - the same crash
   * - 3
     - as 2, stored access points removed (22,173)
     - 0 violations, no crash, but 76,860 held nets had new wires: the router rewrote the wire of every net on
       writing back
   * - 4 (committed)
     - as 3, wire detached while the router runs
     - 0 violations, 0 held nets changed

Repair round
------------

::

   routed ECO round 0: setup WNS 49.7 ps, hold WNS 0.8 ps, 14 slew, capacitance or fanout violations (extracted)
   routed ECO: net6987 split into 4 groups of its 67 loads
   routed ECO: 4 new or resized cells, 5 nets changed
   eco routing: 5 nets routed, 76956 held with 1883140 shapes as special wiring (33 s)
   eco routing: 22173 stored access points removed
   eco routing: 0 router violations, 0 held nets changed, 0 changed nets unrouted
   routed ECO round 1: setup WNS 49.8 ps, hold WNS 0.8 ps, 0 slew, capacitance or fanout violations (extracted)

The router's passes for the five nets: 90, 16, 6 and 0 violations, 41 s in all at a peak of 7.2 GB. The stage
took 437 s in route-10's folder, most of it two extractions (before and after the round) and the timing of
each. route-10's four split buffers are ``eco1_split_0`` to ``eco1_split_3`` (BUFx4f, SLVT as the driver).

The router's checker and keep-outs
----------------------------------

The first database made this way failed the sign-off's routing check on eight Corner Spacing markers between the
split nets and held nets (run so-7), where the router had reported none: the router does not check corner
spacing against the held nets' special wiring. ``drt::check_drc`` on the routed database, read in a new session,
finds them (over 27 x 25 um in 12 s); run in the routing session itself, on the router's own copy of the design,
it did not. The routing step (commit 66269d7) therefore runs the checker in a session of its own after each
attempt, counts its markers between a routed and a held net with the router's, and acts on them in the next
attempt. Three ways were tried, each a ``make`` of the stage in route-10's folder, stopped once it showed its
course:

.. list-table::
   :header-rows: 1

   * - action on a checker marker
     - attempts
     - outcome
   * - the held net is routed again with the changed ones
     - 8 markers, then 13 nets routed and 6 new markers against the next neighbours, then 19 nets
     - stopped: each released net moved the miss to its next neighbour
   * - a keep-out (obstruction) on the marker's layer, its box 20 nm wider on each side
     - 8 markers, then 8 keep-outs and 3 router markers against them after five iterations
     - stopped: the keep-outs crowded the split net's own corners
   * - a keep-out 2 nm wider on each side (kept): held 18 nm from it, a routed corner lies 20 nm from the
       held corner
     - 8 markers, then 8 keep-outs: the router reached 0 in its fifth iteration (96, 22, 15, 1, 1, 0) and its
       checker found no marker
     - converged in 2 attempts

The markers that the checker finds on a routed net alone (5 on ``eco1_split_net_211665`` over its M3 line end)
are not counted: neither the router nor the sign-off's routing check reports them. The router's own markers
against held nets still release those nets, clock nets excepted.

Result
------

route-10's database after this stage (commit 66269d7, 2 attempts) is the base design's final database from here
on: setup +49.8 ps at SS, hold +0.8 ps at FF and no slew, capacitance or fanout miss on the flow's extracted
timing, with no marker of the router or of its checker. The sign-off's judgement of the first database is run
so-7 and of this one run so-8.
