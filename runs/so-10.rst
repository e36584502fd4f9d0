so-10: the whole sign-off of eco_a, SIGNOFF FAIL on setup and slew
===================================================================

Run
---

``tests/signoff_all.sh eco_a`` (the recipe of ``make signoff_eco_a``) of commit ca68582 on eco-3's final database,
the final stage run by hand on the ECO stage's routed database (the routed ECO's repair did not route clean):
``signoff run signoff/vle_eco_a.toml --record`` on 7 cores, beside CI, then the project's checks. The frozen
table's exceptions were written by ``eco/frozen_except.py`` from the stage's summary. 27.5 minutes in all.

Verdict
-------

::

   SIGNOFF FAIL vle_eco_a (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 57 pins over; worst place8711/A 0.4079 ns (at most 0.32), _108796_/D 0.4079 ns (at most 0.32)
           fail slew/shift/SS: 57 pins over; worst place8711/A 0.4079 ns (at most 0.32), _108796_/D 0.4079 ns (at most 0.32)
   FAIL  slack        38 of 39 items passed
           fail setup/func/SS: -0.068072 ns (at least 0), u_seq.fetch_pc[3]_reg/QN to u_seq.current_step[4]_reg/D; 5 of 26808 endpoints miss, by 0.1146 ns in all

The misses are those that the flow's own extraction found in eco-3 (setup -68.1 ps, 57 slew pins), and their
cause is the one named there: R cells on the setup paths, and three slow nets whose wire the placement estimate
left out. An earlier version of this record named a 17-load net on an AO21x1 as the 408 ps one; the slew report
puts that figure on the 27-load reset synchronizer net (``place8711/A`` is one of its loads), and the AO21x1's
net at up to 336 ps (run eco-4). Every other
check passed, among them:

- frozen (7 of 7): ports, pins, pin order, outline, the place of every cell but the 175 listed exceptions (3 new
  flops, 169 removed gates, 3 cells moved by legalization), and the clock tree with the new flops as sinks;
- goals (3 of 3): ``eco_instances`` 284 (281 added, 3 moved) against at most 300;
- equiv and rtl: the final netlist equals the patched RTL;
- routing (5 of 5), drc, lvs, clocks, ir, power, placement, grid, bench, coverage and mutants.

Figures (report and ``runs/signoff.csv``):

================================  ==================================================
setup slack                       -68.1 ps (func, SS): a miss
hold slack                        +1.7 ps (func, FF)
power                             97.09 mW at TT over the workload window
throughput                        89 cycles a vertex at eight lights
cell area, wire length            11,519 um2, 646,441 um
timed endpoints                   53,954, 23 exceptions over 828 endpoints
ECO instances                     284 added or moved, at most 300
================================  ==================================================

The project's checks
--------------------

::

   PASS slvt_share 10.6% of 76816 cells are SLVT (logic cells and ties, no taps, filler or decap), bound 25%, SLVT area 7.7%
   PASS utilization 46.7% at the floorplan (cells, taps and macros over the core), plan 46% within 1.5 points
   PASS pin_sides, PASS core_outline, PASS die_outline (as the base)
   PASS scan_shift, PASS scan_shift_bad_input (failed as it must), PASS reset_four_state, PASS clock_report

   core_clk  flops   sinks  12560  min   323.8  mean   340.2  max   365.8  skew   42.0   (SS, extracted)

The clock tree's wires were routed again with every other net; ``core_clk``'s flop skew is 42.0 ps against the
base's 42.2 ps.

What this run is not
--------------------

It is not the sign-off of what ``make`` builds for eco_a: make's final stage reads the routed ECO's repaired
database, which did not route clean, so ``make eco_final`` stops there.
