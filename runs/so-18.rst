so-18: ``make -j 2 signoff`` of commit 149b6a7 from an empty build folder, ended in eco_a's ECO stage by a shutdown
===================================================================================================================

Run
---

A clone of commit 149b6a7 (release 1.0's design, flow and sign-off files, those of commit 912e067) with its own
empty build folder, ``make -j 2 signoff`` (SIGNOFF_CORES 7), from 05:07 UTC, on the machine of rebuild-2, beside
nothing heavy after a routing trial on 4 threads ended at 05:09 (route-probe). The machine was shut down in eco_a's ECO
stage, so the run gave the base's figures only.

The base flow
-------------

=============  ========  ===============  =============================================================
stage          seconds   rebuild-2 (s)    result
=============  ========  ===============  =============================================================
synth          131       133              beside the revisions' syntheses (128 and 143 s)
floorplan      87        74
scan           13        17
gplace         817       721
stitch         43        40
place          121       125
cts            243       244              1,278 hold buffers
route_global   567       459              three rounds: setup -80.4, +28.8 and +26.8 ps, hold -4.8, -0.0
                                          and +3.1 ps, as rebuild-2
route          4,668     4,212            violations after each iteration 28,806, 4,886, 3,720, 62, 11,
                                          4, 4, 0, as rebuild-2; 1 h 12 min of routing on 12 threads, peak
                                          33.4 GB
route_eco      788       679
final          271       223              setup +49.8 ps at SS, hold +0.8 ps at FF (extracted)
gds            15        14
=============  ========  ===============  =============================================================

7,764 seconds (2 h 09 min) from an empty folder to the base's GDS, count for count as rebuild-2; the final layout
picture is byte for byte that of reco-2 (``img/reco-2.png``). The stages ran 10 to 20% slower than in rebuild-2
on the same machine, with nothing else heavy beside them.

The base's sign-off
-------------------

``tests/signoff_all.sh base`` under the goal, from 07:16 to 07:40::

    SIGNOFF PASS vle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    base: all sign-off steps passed

with the figures of so-17 (setup +49.8 ps, hold +0.8 ps, 98.4 mW). The lock check did not apply in this clone,
which lies outside the project's work folder, so the sign-off found no lock beside it to compare the limits with;
in so-17, run in the work folder, it passed. The limits themselves come from ``signoff/vle.limits.toml`` in both.

eco_a's ECO stage
-----------------

``make`` started eco_a's ECO stage after the base's sign-off, at 07:40, on the 988 changed nets of ECO A in the
routing mode that routes every signal net again along its guides, as in eco-7. The machine was shut down while
that stage ran, before any of its routing ended; the clone and its build folder went with the machine, so no
figure of eco_a or eco_b comes from this run, and the base's logs survive only in the figures above, read off them
while the run was going.

What it shows
-------------

- The base flow from an empty build folder repeats count for count a third time at release 1.0's flow (rebuild-1,
  rebuild-2, so-18), and signs off with so-17's figures.
- The pieces of ``make signoff`` from an empty folder take longer than a session leaves before its work must land
  (README, Status): at so-18's pace, 2 h 09 min for the base flow and 24 minutes for its sign-off before eco_a's
  ECO stage can start, which took 1 h 36 min in eco-7.
