rebuild-2, eco-7, eco-8, so-15 and so-16: the base and eco_a rebuilt and signed off, eco_b's first ECO stage
=============================================================================================================

Run
---

``make build/rev/eco_b/flow/6_final.gds`` started at commit ae39006 on a machine with an empty build folder, with
``make eco_synth`` beside it for the revisions' syntheses and CI beside the base's placement. The make files
were read at its start; the ECO stages read their scripts when they began, which were those of commit facc0a5
(the ECO stage's routing mode, eco_a's whole block and eco_b's changed nets alone). The two commits' make files
differ only in the input lists of the ECO stamps and a comment. The machine had 15 cores and 47 GB and ran the
flow a little faster than the machine of so-9.

rebuild-2: the base flow
------------------------

=============  ========  =========  ====================================================================
stage          seconds   so-9 (s)   result
=============  ========  =========  ====================================================================
synth          133       110        73,354 cells, beside the revisions' syntheses
floorplan      74        72
scan           17        15
gplace         721       802        beside CI
stitch         40        44
place          125       123
cts            244       247        1,278 hold buffers
route_global   459       579        three rounds: setup -80.4, +28.8 and +26.8 ps, hold -4.8, -0.0 and +3.1 ps
route          4,212     4,225      0 violations after 1 h 05.7 min of routing on 12 threads, peak 33.2 GB
route_eco      679       688        round 0: setup +49.7 ps, hold +0.8 ps, 14 slew violations (extracted);
                                    round 1: setup +49.8 ps, hold +0.8 ps, no electrical violation
final          223       251        setup +49.8 ps at SS, hold +0.8 ps at FF (extracted)
gds            14        14
=============  ========  =========  ====================================================================

6,941 seconds (1 h 56 min) from an empty folder to the base's GDS. Detailed routing followed so-9 count for count
(violations after each iteration 28,806, 4,886, 3,720, 62, 11, 4, 4, 0). The final layout picture is byte for
byte that of reco-2 (``img/reco-2.png``), so no new picture is kept.

eco-7: eco_a's ECO stage, routed ECO and final stage
----------------------------------------------------

The ECO stage (4,670 s, whole-block routing 71.3 minutes on 12 threads, peak 32.9 GB) gave eco-6's figures: 478
changed endpoints, 3 new registers, 281 instances added, 3 moved, 169 removed, 44 resized, 988 nets changed, router
violations after each iteration 29,334, 4,991, 3,761, 63, 6, 4, 4, 0; setup -68.1 ps, hold +1.7 ps, select path
+8.7 ps (SS, extracted). The routed ECO (833 s) followed eco-6: 8 threshold-voltage swaps, the 27-load net
``_000630_`` split in two, 76,975 nets kept their wires, 3 changed nets routed clean in 2 attempts; round 1 setup
+21.5 ps, hold +1.7 ps, no electrical violation (extracted). Final stage 273 s, GDS 15 s. The final layout picture
is byte for byte that of eco-6 (``img/eco-6.png``).

Sign-off
--------

so-15, ``tests/signoff_all.sh base`` of commit 0f993a8 (7 cores, beside eco_a's routed ECO and final stage and
eco_b's ECO stage)::

   SIGNOFF PASS vle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

so-16, ``tests/signoff_all.sh eco_a`` of commit 0f993a8 (7 cores, beside eco_b's ECO stage)::

   SIGNOFF PASS vle_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed   (placement: frozen.except allows 172 changes; clock_tree: 3)
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  goals        3 of 3 items passed

The project's checks (scan shift and its bad input, four-state reset, design metrics, clock report) passed on
both. so-15 took 26 minutes and so-16 about 27, the project's checks included. Both runs renewed their rows of ``signoff.csv`` with the same figures as so-13 and so-14, so the file did
not change.

eco-8: eco_b's ECO stage
------------------------

The ECO stage of commit facc0a5 on eco-7's final database, routing mode "changed nets alone", began at 00:39 (all
times UTC, on the session's clock). Its logic patch: 1 changed endpoint, 3 new registers
(``u_core_ctl.saturated_reg`` and ``u_core_ctl.snapshot[34]_reg`` on core_clk leaves, chains 1 and 0,
``u_ahb.status_saturated_reg`` on an hclk leaf, chain 7), 15 instances added for the patch's logic after 2 gates
that it left without loads were reused for new gates, none removed; the patched database equalled the patched netlist at every endpoint over
4,096 random patterns. 50 nets changed; 76,943 nets kept their wires through the incremental global routing.

The changed nets were routed beside the held wiring of all other nets (``flow/eco_route.tcl``), 12 threads:

=======  ======  =======================================  ========================================================
attempt  nets    markers (of them the checker's)          then
=======  ======  =======================================  ========================================================
1        50      23 (21) after 5 router iterations        2 held nets routed with them, 21 keep-outs
2        52      12 (8) after 5 router iterations         2 held nets routed with them, 8 keep-outs
3        54      11 (4) after 5 router iterations         4 keep-outs
4        54      9 (4) after 59 router iterations         stage goes on to the whole block
=======  ======  =======================================  ========================================================

The four attempts took from 00:45 to 01:34, the last, uncapped one 25 minutes: its router violations went from 143
to 5 in eight iterations and stayed between 5 and 19 for the other 51. Of the 9 markers of the last attempt, 4 are
router shorts or spacing misses between a routed net and a keep-out (``obstruction``) and 5 lie between two nets,
one of them a new ECO B net (``eco_b_cell_12_out`` against ``_016260_``, twice, and ``eco_b_cell_16_out`` against
``net8703``). As on eco-1 and eco-3, the keep-outs made from the checker's markers left the router too little room
near the change, and its checker found corner-spacing misses against held wiring that the router does not see.
The stage therefore routed the whole block along its guides (``flow/eco_reroute.tcl``) from 01:34, as eco_a's
stage does.

The whole-block routing (72.2 minutes on 12 threads; violations after each iteration 29,167, 4,860, 3,650, 76, 6,
4, 4, 0) routed 76,993 nets without a violation, and the stage ended at 02:50 after 7,841 s: 15 instances added,
0 moved, 0 removed, 0 resized; setup +20.4 ps at SS, hold +1.6 ps at FF, select path +33.3 ps (extracted,
``eco_summary.txt``), with 7 slew, capacitance or fanout violations (``eco_electrical.txt``).
``eco/frozen_except.py`` then wrote eco_b's frozen exceptions from the summary: the same three new flops, no
removed or moved cell. The routed ECO of eco_b started on the stage's database (round 0: the same figures) and
was still in its repair round when the session's work had to land, so eco_b's final database, layout picture,
sign-off and views were not reached.
