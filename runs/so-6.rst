so-6: the whole sign-off on route-10's views
============================================

Run
---

``tests/signoff_all.sh base`` of commit 9a25265 (the recipe of ``make signoff_base``) with ``build/flow`` holding
route-10's folder, 14 cores for the sign-off command, nothing else running: ``signoff run signoff/vle.toml
--record``, then the project's checks on the final database. 21.6 minutes in all, 16.4 of them the sign-off
command. It renewed ``runs/signoff.csv``.

Verdict
-------

::

   SIGNOFF FAIL vle (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but two, routing, drc, lvs, clocks, ir, power, equiv and gatesim among them. What failed:

::

   FAIL  electrical   11 of 17 items passed
        fail pending/slew/func/SS: nothing fails under the pending row vle:electrical:slew/func/SS: remove the row
        (the same for func/TT, shift/SS and shift/TT)
        fail slew/func/FF: 14 pins over; worst _124231_/A 0.3259 ns (at most 0.32), _080128_/C 0.3258 ns (at most 0.32)
        fail slew/shift/FF: 14 pins over; worst _124231_/A 0.3259 ns (at most 0.32), _080128_/C 0.3258 ns (at most 0.32)
   FAIL  slack        39 of 41 items passed
        fail pending/hold/func/FF: nothing fails under the pending row vle:slack:hold/func/FF: remove the row
        fail pending/hold/shift/FF: nothing fails under the pending row vle:slack:hold/shift/FF: remove the row

Route-9's hold miss is gone: hold meets at +0.8 ps at FF and setup at +49.7 ps at SS. The slews at SS and TT are
gone, and 14 pins of one net stay over the limit at FF, by up to 5.9 ps. The failed items are the pending rows
that nothing fails under any more and the FF slew rows, whose figures had been so-4's. The pending list now
holds only the two FF slew rows with this run's figures; a run of ``--only slack,electrical`` with that list is
recorded below.

Figures (``runs/signoff.csv``): setup slack 0.0497 ns, hold slack 0.0008 ns, power 98.40 mW, wire length 636,569
um, cell area 11,504 um2, 53,942 timed endpoints, static drop 1.18% (8.3 mV) on the worse rail.

With the pending list brought to this run, ``signoff run signoff/vle.toml --only slack,electrical`` (own output
folder, 14 cores, 5.4 minutes) on the same views gave:

::

   PASS  slack        39 of 39 items passed
   SIGNOFF PARTIAL vle (not signed off): 1 passed; open: electrical; not run: lock, design, ...

so the two checks that failed now fail only on the listed FF slews. The other 26 checks passed in the whole run,
and the pending list holds no row for them, so a whole run with this list is expected to read SIGNOFF OPEN; it
has not been run.

The project's checks
--------------------

::

   PASS slvt_share 10.5% of 76700 cells are SLVT (logic cells and ties, no taps, filler or decap), bound 25%, SLVT area 7.7%
   PASS utilization 46.7% at the floorplan (cells, taps and macros over the core), plan 46% within 1.5 points
   PASS pin_sides 464 ports: vertex link on the north edge's west half, color link on its east half, both bit 0 westmost, 108 on the west edge
   PASS core_outline 253.260 x 126.630 um, width to height 2.0000, 2:1 with the long edge north within 2%
   PASS die_outline 255.420 x 128.790 um, width to height 1.9832, 2:1 with the long edge north within 2%
   SCAN SHIFT PASS (and its bad input failed as it must)
   reset4: pass

Clock report, extracted, no derate:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk`` largest insertion delay
     - 384.2 ps
     - 231.9 ps
   * - ``core_clk`` skew over flops
     - 42.2 ps
     - 28.2 ps
   * - ``core_clk`` skew over all sinks (clock gates and macros too)
     - 146.0 ps
     - 83.1 ps
   * - ``hclk`` largest insertion delay, skew over flops
     - 218.1, 21.9 ps
     - 124.9, 13.4 ps

The project's script failed as a whole only because its first step, the sign-off command, did not pass.
