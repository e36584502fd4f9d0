so-13, eco-6 and so-14: the base and eco_a rebuilt from an empty build folder and signed off
===========================================================================================

Run
---

``make -j 2 build/rev/eco_b/flow/6_final.gds`` of commit 22aadb1 on a new machine with an empty build folder,
stopped once eco_a's GDS was written (eco_b's ECO stage had just started and would not end within the session).
Base flow 6,328 s to GDS (detailed routing 3,769 s, 28,806 > 4,886 > 3,720 > 62 > 11, 4, 4 > 0, as so-9); routed
ECO round 0 setup +49.7 ps, hold +0.8 ps, 14 slews, round 1 +49.8 / +0.8 ps, none, as so-9. The base scripts are
so-9's again (commit 22aadb1).

eco-6: eco_a's ECO stage (4,097 s, router 61.7 min) gave eco-3's figures: 281 added, 3 moved, 169 removed, 44
resized, 988 nets changed, setup -68.1 ps, hold +1.7 ps, select path +8.7 ps (SS, extracted, ``eco_select.txt``).
Its routed ECO (``flow/eco_repair.tcl``, 780 s) followed eco-5: swaps of ``_110030_`` and ``_108857_`` to SL,
setup +21.5 ps after the swaps, the 27-load net ``_000630_`` split in two, 76,975 nets kept their wires, 1 checker
marker then 0, round 1 setup +21.5 ps, hold +1.7 ps, no electrical miss (extracted). Final stage 258 s. Layout
picture ``img/eco-6.png``.

Sign-off
--------

so-13, ``tests/signoff_all.sh base`` (7 cores, beside eco_a's repair)::

   SIGNOFF PASS vle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

so-14, ``tests/signoff_all.sh eco_a`` (7 cores, beside the base's sign-off)::

   SIGNOFF PASS vle_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed   (placement: frozen.except allows 172 changes)
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed   (compared only with scan_en = 0)
   PASS  goals        3 of 3 items passed

The project's checks passed on both. The eco_a rows of ``signoff.csv`` come from so-14 (setup +21.5 ps, hold
+1.7 ps, 97.09 mW); the base rows did not change. Not run: eco_b's layout and sign-off, and the views of eco_a.
