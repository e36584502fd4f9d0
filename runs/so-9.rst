so-9: ``make -j 2 signoff`` from a clean checkout: the base design rebuilt and signed off, SIGNOFF PASS
=======================================================================================================

Run
---

``make -j 2 signoff`` of commit cf6f0fa in a new checkout, with ``build`` a link to an empty folder on a new
machine: nothing was taken from an earlier run. The base flow ran from synthesis to GDS (8 threads, detailed
routing on 12), the syntheses of eco_a and eco_b beside it, then the base's sign-off (``tests/signoff_all.sh
base``, sign-off on 3 cores) beside the ECO stage of eco_a. CI ran beside the base flow from synthesis to the clock
trees (24.4 minutes). The ECO stage of eco_a was killed for memory 25 minutes in (below), so make stopped after the
base's sign-off; eco_a was then built in run eco-3.

The base flow
-------------

=============  ========  ==============================================================================
stage          seconds   result
=============  ========  ==============================================================================
synth          110       73,354 cells
floorplan      72        die 255.42 x 128.79 um, the fixed outline
scan           15
gplace         802
stitch         44
place          123
cts            247       1,278 hold buffers, as route-10
route_global   579       three rounds: setup -80.4, +28.8 and +26.8 ps, hold -4.8, -0.0 and +3.1 ps; 224 and
                         17 hold buffers; 787,993 um, as route-10
route          4,225     0 violations after 1 h 5.2 min of routing on 12 threads
route_eco      688       round 0: setup +49.7 ps, hold +0.8 ps, 14 slew violations (extracted); one repair
                         round, its 5 nets routed in two attempts (8 checker markers, then 0); round 1:
                         setup +49.8 ps, hold +0.8 ps, no electrical violation, as reco-2
final          251
gds            14
=============  ========  ==============================================================================

7,170 seconds (2 h 0 min) from an empty folder to the base's GDS.

Detailed routing followed route-10 count for count:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 28,806
     - 16.9
   * - 1
     - 4,886
     - 22.3
   * - 2
     - 3,720
     - 16.0
   * - 3
     - 62
     - 7.8
   * - 4, 5, 6
     - 11, 4, 4
     - 1.2
   * - 7
     - 0
     - 1.2

Every count of the run that the logs give equals route-10's and reco-2's, and the sign-off's 16 recorded figures
equal so-8's, so ``runs/signoff.csv`` did not change.

The base's sign-off
-------------------

::

   SIGNOFF PASS vle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_vertex_cycles_8l=95 bench_workload_from_ns=15484 bench_workload_to_ns=28868 synth_cells=73354
     die_area_um2=32896 core_area_um2=32070 cell_area_um2=11504 wire_length_um=6.3662e+05 power_mw=98.397
     period_ns=1.111 setup_slack_ns=0.049754 hold_slack_ns=0.000811 timed_endpoints=53942 exceptions=23
     excepted_endpoints=828 max_delays_ns=1.111

   PASS slvt_share 10.5% of 76704 cells are SLVT (logic cells and ties, no taps, filler or decap), bound 25%, SLVT area 7.7%
   PASS utilization 46.7% at the floorplan (cells, taps and macros over the core), plan 46% within 1.5 points
   PASS pin_sides 464 ports: vertex link on the north edge's west half, color link on its east half, both bit 0 westmost, 108 on the west edge
   PASS core_outline 253.260 x 126.630 um, width to height 2.0000, 2:1 with the long edge north within 2%
   PASS die_outline 255.420 x 128.790 um, width to height 1.9832, 2:1 with the long edge north within 2%
   PASS scan_shift, PASS scan_shift_bad_input (failed as it must), PASS reset_four_state, PASS clock_report

   core_clk  flops   sinks  12557  min   325.6  mean   341.5  max   367.9  skew   42.2   (SS, extracted)

The sign-off took 2,680 s (44.7 minutes), the first 25 minutes beside the ECO stage of eco_a, then alone. Its
items by class are so-8's; the drc item ran the deck on 68 of the die's 338 windows, as the command does.

The ECO stage of eco_a: killed for memory
-----------------------------------------

The stage placed eco-1's patch, count for count, and its router reached 70% of its first iteration. Then the kernel
killed the router for memory (at 27.4 GB), beside the sign-off's Python process (7.8 GB) and timing session (9.5
GB) and the stage's own parent session (4.3 GB), on a machine of 48 GB. Under make's ``signoff`` goal each ECO
stage now waits for the previous revision's sign-off (commit 46f4bd6), so that the sign-offs no longer run beside a
router; ``make signoff`` then takes about 2 h for the base, 1.5 h for each ECO stage and 45 minutes for each
sign-off, about 6.5 hours in all, estimated from this run and eco-3.

What this run is not
--------------------

It is not the whole ``make signoff``: the ECO revisions were built after it (eco-3) and not in the same make.
