rebuild-1: the base design rebuilt from an empty build folder on a slower machine, and eco_a's ECO stage
=========================================================================================================

Run
---

``make build/rev/eco_b/flow/6_final.gds`` of commit f15728e (the flow's scripts are those of 22aadb1) on a new
machine with an empty build folder, with ``make eco_synth`` beside it for the revisions' syntheses and CI beside
the first 35 minutes. The machine had 15 cores and 47 GB as before, but ran every stage 1.5 to 2.2 times slower
than the machine of so-9 and so-13, so the base alone took 3 h 28 min to GDS. The run was stopped with the
session; eco_b's ECO stage did not start.

The base flow
-------------

=============  ========  =========  ====================================================================
stage          seconds   so-9 (s)   result
=============  ========  =========  ====================================================================
synth          171       110        73,354 cells
floorplan      95        72
scan           21        15
gplace         1,159     802        beside CI
stitch         77        44
place          196       123
cts            407       247        1,278 hold buffers
route_global   765       579        three rounds: setup -80.4, +28.8 and +26.8 ps, hold -4.8, -0.0 and +3.1 ps
route          7,460     4,225      0 violations after 1 h 54.9 min of routing on 12 threads, peak 33.7 GB
route_eco      1,516     688        round 0: setup +49.7 ps, hold +0.8 ps, 14 slew violations (extracted);
                                    round 1: setup +49.8 ps, hold +0.8 ps, no electrical violation
final          580       251        setup +49.8 ps at SS, hold +0.8 ps at FF (extracted)
gds            39        14
=============  ========  =========  ====================================================================

12,486 seconds (3 h 28 min) from an empty folder to the base's GDS, against 7,170 in so-9.

Detailed routing followed so-9 count for count (violations after each iteration 28,806, 4,886, 3,720, 62, 11,
4, 4, 0), in 29.1, 41.4, 27.3, 12.9, 1.8, 0.2, 0.1 and 2.0 minutes. The final layout picture written by the final
stage (``vle_final.png``) is byte for byte that of reco-2 (``img/reco-2.png``), so no new picture is kept. The
base's views were built from this database and read back in views-4, with so-9's figures. The base was not signed
off again in this run: so-13 signed off the same scripts' database, and the figures above equal it.

eco_a's ECO stage
-----------------

eco_a's ECO stage started after the base's GDS, with the base's views (views-4) beside it, and with the scripts of
so-13's eco-6. Its log, read while it ran, followed eco-6: 478 changed endpoints, 3 new registers, 988 changed
nets, and 29,334 router violations after the whole block's first routing iteration, 30.5 minutes into the routing
(eco-6: the same count). The machine was stopped about 1 h 20 min into the stage, before its routing ended, and the
build folder was lost with it: no figure of the stage's result, no database and no layout picture are kept. eco_b
was not reached.
