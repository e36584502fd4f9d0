reco-1: the routed ECO's repair round on route-9's database
===========================================================

Run
---

The routed ECO stage (``flow/route_eco.tcl`` with the shared detailed routing step ``flow/eco_route.tcl``) as
committed with this record, started three times on route-9's routed database (``5_route.odb`` of run10) from a
copy of the working tree, alone on the machine except for the flow of route-10 through global routing, which ran
beside the first start. Detailed routing ran on 12 threads. No start finished: the detailed routing did not
converge in the time that the session could give it, and each start was stopped by hand or by an error. No
database from these starts is used by any later run.

Repair
------

Extraction in a session of its own and timing gave route-9's figures again:

::

   routed ECO round 0: setup WNS 19.0 ps, hold WNS -2.1 ps, 46 slew, capacitance or fanout violations (extracted)

A probe on the extracted database found that the 46 slew misses lie on two nets, and what makes them:

=========  =====  ================  ===================  ==========================  ======================
net        loads  spread            driver               driver output slew (SS)     worst load slew
=========  =====  ================  ===================  ==========================  ======================
net6987    67     23 x 21 um        BUFx12f (SLVT)       24 to 33 ps                 397 ps (FF), 372 (SS)
net9381    68     49 x 40 um        BUFx6f (LVT)         not measured                330 ps (SS)
=========  =====  ================  ===================  ==========================  ======================

The extracted net6987 has 30.2 fF of wire and 10.4 kOhm of resistance summed over its segments. On route-10's
database at global routing, which has the same placement buffers, the placement estimate gives its worst load
109 ps and net9381's 221 ps. The slow loads come from the wire's resistance, which the
estimate leaves out, not from the driver. Fanout alone does not single them out: route-10's database at global
routing has 959 signal nets with more than 24 loads, 40 of them with 60 to 78. ``repair_design`` on the routed
database has no parasitics for the nets that it would add (EST-0027, wire load models) and buffered only 2 nets
in route-9's second start. The stage now splits each such net itself: one BUFx4f of the driver's threshold
voltage for each group of at most 20 nearby loads, at the group's centre. Each start repeated the same round:

::

   routed ECO: net6987 split into 4 groups of its 67 loads
   routed ECO: net9381 split into 4 groups of its 68 loads
   [INFO RSZ-0046] Found 23 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   routed ECO: 29 new or resized cells, 51 nets changed

The repair's own timing says hold met at +3.0 ps, but it had no parasitics for the new nets; no start reached
the extraction that would judge the round.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - start
     - nets with guides
     - first pass
     - after DRT-1231
   * - 1
     - 1,042: the 51 changed nets and 991 nets whose guides on M1 to M3 touched a changed cell, their wires
       destroyed
     - 6,305 violations at 90% after 19.7 minutes, then DRT-1231
     - the stage's reading of the message failed (fixed for start 2)
   * - 2
     - the same 1,042
     - 6,305 at 90% after 23.7 minutes, then DRT-1231
     - second run in the same session: 14,406 after its first pass (26.2 minutes), 8,208 after its second
       (25.4 minutes); stopped
   * - 3
     - the 51 changed nets (956 guides)
     - 1,467 at 90% after 19.7 minutes, then DRT-1231
     - second run in the same session: 3,192 after its first pass (19.8 minutes), 3,125 at 40% of its second
       (7.4 minutes); stopped

Every start stopped on the same pin, which no change had touched:

::

   [ERROR DRT-1231] Pin u_orf.g_slot\[0\].g_bank\[4\].g_register\[4\].g_present.value\[2\]_reg/SE does not have access point

That flop sits at (167.3, 52.7) um, 60 um from the nearest new cell (a hold buffer at (230.9, 54.5) um), and its
scan enable net was not among the rerouted nets in any start. The router's pin access before the first pass
found an access point for every pin (``#stdCellPinNoAp = 0``); the stop came only at the end of the first pass.

Findings:

- Giving guides to the nets around the changed cells multiplied the router's work: 6,305 violations at 90% of
  the first pass against 1,467 with the changed nets alone. The stage now routes only the changed nets.
- The router's first pass visits the whole block whatever the number of nets with guides: about 20 minutes on
  12 threads at up to 35 GB for 956 guides, against 23.8 minutes for the first pass of route-9's full detailed
  routing.
- The second run in the same session kept the first run's wires. Its counts began where the first run had
  stopped (6,305 and 1,467) and rose by about as much as a first pass adds, and its memory began at 25 to 30 GB
  instead of 6 GB. A run after DRT-1231 needs a session of its own, which the stage does not have yet.
- The router's next pass reduced violations slowly here (8,208 from 14,406 in start 2; 2% in the first 7
  minutes of start 3), where route-9's full routing went from 28,529 to 4,693 in its second pass. With all other
  nets fixed in place, a rerouted net can only move within its own guides.

The stage's repair round is therefore off by default (``ROUTE_ECO_ROUNDS`` unset gives none): the stage
extracts and times, as in route-9, and route-9's hold and slew misses stay open. The next approach is the one
that keeps the held nets out of the router's work entirely: held nets made special, with their shapes as
special wires, in a scratch session from the DEF, the changed nets routed there and their wiring spliced back.
