so-8: the whole sign-off of the base design, SIGNOFF PASS
==========================================================

Run
---

``tests/signoff_all.sh base`` (the recipe of ``make signoff_base``) of commit 66269d7 on ``build/flow`` holding
route-10's folder after reco-2 as kept (the routed ECO of commit 66269d7, two routing attempts, the router's
checker clean), with an empty pending list: ``signoff run signoff/vle.toml --record`` on 7 cores beside the ECO
stage of eco_a (8 threads), then the project's checks on the final database. 28.3 minutes in all.

Verdict
-------

::

   SIGNOFF PASS vle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: routing (5 of 5 items; so-7's eight Corner Spacing markers are gone), drc, lvs, slack (39 of
39), electrical (13 of 13), clocks, ir, power, equiv, gatesim, rtl, crossings, placement, grid, coverage, mutants
and the rest. The not-applicable ones: nothing is frozen in the base revision, the kit has no antenna rules, no
view is rebuilt, no macro is a hardened block, and no fault list is given.

Figures (report and ``runs/signoff.csv``):

================================  ==================================================
setup slack                       +49.8 ps (func, SS); +306 ps at TT, +355 ps at FF
hold slack                        +0.8 ps (func, FF); +6.4 ps at SS, +5.6 ps at TT
shift mode                        setup +839 ps at SS, hold +0.8 ps at FF
power                             98.40 mW at TT over the workload window (macros 70.1 mW)
static IR drop                    1.18% (8.3 mV) on the worse rail
placed cells                      76,704, cell area 11,504 um2, 48.6% with macros
wire length                       636,623 um, 960,147 vias, 0 router violations
clock                             skew 39.2 ps, port skew 14.9 ps, worst clock slew 42.8 ps
timed endpoints                   53,942, 23 exceptions over 828 endpoints
================================  ==================================================

The project's checks
--------------------

::

   PASS slvt_share 10.5% of 76704 cells are SLVT (logic cells and ties, no taps, filler or decap), bound 25%, SLVT area 7.7%
   PASS utilization 46.7% at the floorplan (cells, taps and macros over the core), plan 46% within 1.5 points
   PASS pin_sides 464 ports: vertex link on the north edge's west half, color link on its east half, both bit 0 westmost, 108 on the west edge
   PASS core_outline 253.260 x 126.630 um, width to height 2.0000, 2:1 with the long edge north within 2%
   PASS die_outline 255.420 x 128.790 um, width to height 1.9832, 2:1 with the long edge north within 2%
   PASS scan_shift, PASS scan_shift_bad_input (failed as it must), PASS reset_four_state, PASS clock_report

Clock report (extracted, no derate): ``core_clk`` flop skew 42.2 ps and insertion 384.2 ps at SS, 28.2 and 231.9
ps at FF; ``hclk`` flop skew 21.9 ps at SS.

What this run is not
--------------------

It is not ``make signoff`` from a clean checkout: the flow's stages up to detailed routing are route-10's (commit
f639918), taken from its folder by their content, and the stages after it were made by commit 66269d7. The
routing step's checker was then split into windows, which made ``make`` rebuild the base's routed ECO and final
stages; the rebuilt final DEF and netlist are byte for byte those that this run signed off (SHA-256 compared).
