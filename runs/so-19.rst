so-19: ``make -j 2 signoff`` from an empty build folder on a new machine: base and eco_a rebuilt and signed off
===============================================================================================================

Run
---

The machine of so-18 was replaced, and its build folder went with it. ``make -j 2 signoff`` (SIGNOFF_CORES 7) ran in
the work folder with an empty build folder from 08:00 UTC, at commit 8505d29 (the design, flow, constraints and
sign-off files of release 1.0, commit 912e067). The bench commits of fn-6 and fn-7 landed while it ran; they change
no RTL and no flow input, so no built stage was redone. The base's sign-off first started at 09:44:33 and read the
bench before commit 0024d44 reached the work folder at 09:45:18, so ``make`` was stopped and started again at
09:46, and its base sign-off ran whole on commit 0024d44's bench. eco_a's sign-off read the revision's copies of
the bench of commit 35b57ec. eco_b's ECO stage was still running when the session's work had to land, and the run
was stopped there. Runs beside it: CI (five times), and the bench, coverage and mutants runs of fn-6 and fn-7 on
3 or 4 threads.

The base flow
-------------

=============  ========  ===========  ========================================================
stage          seconds   so-18 (s)    result
=============  ========  ===========  ========================================================
synth          113       131
floorplan      57        87
scan           12        13
gplace         590       817
stitch         35        43
place          102       121
cts            193       243
route_global   397       567
route          3,794     4,668        28,806, 4,886, 3,720, 62, 11, 4, 4, 0 violations after
                                      each iteration, as rebuild-2 and so-18; peak 33.4 GB
route_eco      668       788
final          255       271          setup +49.8 ps at SS, hold +0.8 ps at FF (extracted)
gds            18        15
=============  ========  ===========  ========================================================

6,234 seconds (1 h 44 min) from an empty folder to the base's GDS at 09:44, count for count as rebuild-2 and
so-18; the final layout picture is byte for byte that of reco-2 (``img/reco-2.png``). The new machine ran the
base flow 20% faster in all than the machine of so-18.

Sign-offs
---------

``tests/signoff_all.sh base``, 09:46 to 10:10::

   SIGNOFF PASS vle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the lock check passed, setup +49.8 ps, hold +0.8 ps, 98.4 mW, and the project checks passed (scan shift and
its bad input, four-state reset, design metrics, clock report). The figures written by ``--record`` equal those of
so-17, so ``runs/signoff.csv`` did not change.

eco_a's ECO stage (4,002 s, 10:10 to 11:16) gave eco-6's and eco-7's figures: 281 instances added, 3 moved, 169
removed, 44 resized, select path +8.7 ps, 988 nets changed and the whole block routed again along its guides in
60.5 minutes (violations 29,334, 4,991, 3,761, 63, 6, 4, 4, 0, as eco-7). Its routed ECO took 599 s, the final
stage 207 s and the GDS 13 s; setup +21.5 ps, hold +1.7 ps (extracted); the layout picture is byte for byte that
of eco-6 (``img/eco-6.png``). ``tests/signoff_all.sh eco_a``, 11:31 to 11:50::

   SIGNOFF PASS vle_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with lock, bench, equivalence, frozen (7 of 7) and the goals (286 ECO instances) among the passed checks, 97.1 mW,
and the project checks passed.

eco_b's ECO stage started at 11:50. Its synthesis took 106 s. Routing its changed nets alone left 23, 12, 11 and 9
markers in four attempts, count for count as eco-8, so the stage went on to route the whole block, and it was
stopped in that routing when the session's work had to land.

What it shows
-------------

- On a new machine, the base and eco_a come out of an empty build folder count for count and with byte-identical
  layout pictures, and both pass their sign-offs with the benches of fn-6 and fn-7.
- At this machine's pace eco_b's ECO stage started 3 h 50 min after the run did. eco-8 and eco-9 took about 2 h 40
  min on the older machine for eco_b's stage, routed ECO and final stage, and eco_b's sign-off takes about 25
  minutes; at the newer machine's pace the whole run would take about 6 h 30 min, still more than a session
  leaves before its work must land.
