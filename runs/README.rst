Run table
=========

One row a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner
(FF), with placement parasitics and ideal clocks up to placement, propagated clocks from the clock tree on, and
global-route parasitics where the row says so. Cells count standard
cells without taps. Area is the core. The record of each run is the file of its name; eco-6 and so-14 are in
so-13's, eco-7, eco-8, so-15 and so-16 in rebuild-2's, and so-17 in eco-9's.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Core (um)
   * - synth-1
     - 52 registers a slot, NUM_PIPES 4
     - synthesis, floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 81,334
     - 277.6 x 138.8
   * - place-probe
     - as synth-1
     - detailed placement
     - -2.6
     - -8.3
     - not measured
     - not routed
     - not routed
     - about 92,000
     - 277.6 x 138.8
   * - synth-2
     - 39 registers a slot, NUM_PIPES 3 and 4
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 61,226 and 66,770
     - none
   * - place-1
     - 38 registers a slot, NUM_PIPES 4, commit 2a40bb2
     - detailed placement
     - +27.3
     - 0
     - -17.8
     - 0
     - not routed
     - 72,782
     - 252.8 x 126.4
   * - synth-3
     - ``-nofsm``, then equal registers kept apart, commit 5700c70
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 71,035, then 71,534
     - none
   * - stitch-1
     - chains stitched, scan enable free in the flow, commit 7e42a30
     - detailed placement
     - no violation
     - 0
     - not repaired
     - not routed
     - not routed
     - not counted
     - 252.8 x 126.4
   * - cts-1
     - clock trees, macro pins on the register tree, commit 7e42a30
     - clock tree and repair
     - +12.0
     - 0
     - +1.3
     - not routed
     - not routed
     - not counted
     - 252.8 x 126.4
   * - route-1
     - as cts-1
     - detailed routing, stopped (DRT-0255)
     - -62.6 (global route)
     - -1,302
     - -19.3 (global route)
     - 0
     - not finished
     - not counted
     - 252.8 x 126.4
   * - route-2
     - commits 5700c70 and 6c4d2b7
     - detailed routing, stopped (DRT-0255)
     - +0.8 (global route)
     - 0
     - -9.2 (global route)
     - 0
     - not finished
     - 78,852
     - 253.3 x 126.6
   * - route-3
     - tie nets split, commit 2e29f94
     - detailed routing, stopped by hand after DRT-0255
     - -3.1 (global route)
     - -3.1
     - -21.9 (global route)
     - 0
     - not finished
     - not counted
     - 253.3 x 126.6
   * - route-4
     - macro pins on the tracks, global routing in rounds, commit e860917
     - detailed routing, stopped by hand in its second pass
     - +11.6 (global route)
     - 0
     - -3.2 (global route)
     - 0
     - 50,753 after the first pass
     - 80,456
     - 253.3 x 126.6
   * - grt-1
     - as route-4, placement density 0.50
     - global routing, four rounds
     - -21.0 (global route)
     - not recorded
     - -5.5 (global route)
     - 0
     - not routed
     - 79,544 after the clock trees
     - 253.3 x 126.6
   * - grt-2
     - as grt-1, chains kept together on each clock net, two walks a band
     - global routing, stopped in round 3
     - -53.4 (global route)
     - not recorded
     - -21.3 (global route)
     - 0
     - not routed
     - 77,582 after the clock trees
     - 253.3 x 126.6
   * - grt-3
     - as route-4, each clock gate's flops together on one walk of a band
     - global routing, stopped in its first repair round
     - -112.9 (global route, before repair)
     - not recorded
     - -108.7 (global route, before repair)
     - 0
     - not routed
     - 77,508 after the clock trees
     - 253.3 x 126.6
   * - grt-4
     - as route-4, global-routing adjustments 0.6 on M2, 0.5 on M3, 0.3 above
     - global routing, stopped in its first routing after 24 extra iterations
     - not timed
     - not timed
     - not timed
     - not removed
     - not routed
     - 80,456 (route-4's clock-tree database)
     - 253.3 x 126.6
   * - grt-5
     - as route-4, gated clock trees on BUFx4 (clock tree stage of commit ece5417)
     - global routing
     - +23.2 (global route)
     - 0
     - +1.1 (global route)
     - 0
     - not routed
     - 80,305
     - 253.3 x 126.6
   * - route-5
     - route-4's global routing, fill after detailed routing, router on 12 threads, commit 8b66126
     - detailed routing, stopped by hand in its second iteration
     - +11.6 (global route)
     - 0
     - -3.2 (global route)
     - 0
     - 50,705 after the first iteration
     - 80,456
     - 253.3 x 126.6
   * - route-6
     - grt-5's global routing, router capped at two iterations, routing stage of commit f117287
     - final views and GDS (routed ECO not run)
     - -37.3 (extracted)
     - -244.6 (extracted)
     - -0.4 (extracted)
     - 0
     - 16,240 after the second iteration
     - 80,305
     - 253.3 x 126.6
   * - grt-6
     - RTL dd58beb, flow of commit e02b3c9: routability- and timing-driven placement at 0.50, gated trees on the
       tree builder's buffers, denser power grid (built on the placed database in this trial)
     - global routing, four rounds
     - +9.5 (global route)
     - 0
     - -1.1 (global route)
     - 0
     - not routed
     - 77,110
     - 253.3 x 126.6
   * - route-7
     - grt-6's global routing, router capped at two iterations, routing stage of commit e02b3c9
     - final views and GDS (routed ECO not run)
     - -39.0 (extracted)
     - -1,418.3 (extracted)
     - -0.8 (extracted)
     - 0
     - 7,315 after the second iteration
     - 77,110
     - 253.3 x 126.6
   * - grt-7
     - as grt-6, AO221, AO222 and OA222 cells kept out of synthesis and repair, grid built at the floorplan
     - global routing, three rounds
     - +24.0 (global route)
     - 0
     - +3.6 (global route)
     - 0
     - not routed
     - 78,456
     - 253.3 x 126.6
   * - route-8
     - grt-7's global routing, router without a cap, routing stage of commit 37919f0
     - second routing iteration, 40% (machine shut down)
     - not timed
     - not timed
     - not timed
     - 0
     - 29,094 after the first iteration
     - 78,456
     - 253.3 x 126.6
   * - grt-8
     - fixed outline, macro clock pins on own buffers, clock gates delayed to the free flops, clocks on M4 and up
     - global routing, first round (stopped)
     - -78.4 (global route, 40 ps select margin)
     - not recorded
     - -1.7 (global route)
     - not recorded
     - not routed
     - not counted
     - 253.3 x 126.6
   * - grt-9
     - as grt-8, flops of one clock gate consecutive in the chains
     - clock trees (machine shut down in global routing)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not counted
     - 253.3 x 126.6
   * - route-9
     - flow of commit 60afb26 from synthesis (grt-8 and grt-9 changes), routed ECO and final of commit 8a657ab
     - final views and GDS, detailed routing without violations (routed ECO stopped, then timing only)
     - +19.0 (extracted)
     - 0 (extracted)
     - -2.1 (extracted)
     - 0
     - 0 after 8 iterations
     - 76,695
     - 253.3 x 126.6
   * - reco-1
     - route-9's database, routed ECO stage of this record's commit (three starts)
     - repair round placed, detailed routing stopped unconverged (about 1,500 violations after the first pass)
     - +19.0 (extracted, before repair)
     - 0 (extracted, before repair)
     - -2.1 (extracted, before repair)
     - 0
     - not finished
     - 76,724 with the round's 29 cells
     - 253.3 x 126.6
   * - route-10
     - flow of commit f639918 from synthesis (select registers' hold uncertainty), stages after detailed
       routing of commit 9a25265
     - final views and GDS, detailed routing without violations (routed ECO: timing only)
     - +49.7 (extracted)
     - 0 (extracted)
     - +0.8 (extracted)
     - 0
     - 0 after 8 iterations
     - 76,700
     - 253.3 x 126.6
   * - reco-2
     - route-10's database, routed ECO stage of commits 2308a4b (trial) and 66269d7 (the stage as kept), held
       nets as special wiring
     - repair round (net6987 split into 4), routed in 2 attempts without a marker of the router or its checker,
       final views and GDS
     - +49.8 (extracted)
     - 0 (extracted)
     - +0.8 (extracted)
     - 0
     - 0
     - 76,704
     - 253.3 x 126.6
   * - eco-1
     - eco_a's patched RTL on reco-2's final database, ECO stage of this record's commit
     - logic patch placed; detailed routing of 988 changed nets not converged in four attempts, stopped
     - not reached
     - not reached
     - not reached
     - 0
     - 196 markers of the router and 80 of its checker after attempt 3
     - not counted
     - 253.3 x 126.6
   * - eco-2
     - eco_a's patched RTL on so-8's final database, ECO stage of commit fb0fdeb (every signal net routed again
       along its guides), after a probe with the unchanged nets as regular wiring
     - logic patch placed as eco-1; second router iteration at 80% (machine shut down); the probe stopped on
       DRT-1231
     - not reached
     - not reached
     - not reached
     - 0
     - 29,334 after the first iteration
     - not counted
     - 253.3 x 126.6
   * - so-9
     - ``make -j 2 signoff`` of commit cf6f0fa from a clean checkout and an empty build folder
     - base: final views and GDS, detailed routing without violations, routed ECO, SIGNOFF PASS; the ECO stage
       of eco_a killed for memory beside the base's sign-off
     - +49.8 (extracted)
     - 0 (extracted)
     - +0.8 (extracted)
     - 0
     - 0 after 8 iterations
     - 76,704
     - 253.3 x 126.6
   * - eco-3
     - eco_a's patched RTL on so-9's final database, ECO stage of commit fb0fdeb, then the routed ECO's repair
       of commit ca68582 (two starts) and the final stage on the stage's routed database
     - final views and GDS; every signal net routed again without a violation; repair's 14 nets not routed
       clean in four attempts, stopped
     - -68.1 (extracted)
     - -113.5 (extracted)
     - +1.7 (extracted)
     - 0
     - 0 after 8 iterations
     - about 76,800
     - 253.3 x 126.6
   * - so-10
     - ``tests/signoff_all.sh eco_a`` of commit ca68582 on eco-3's final database
     - SIGNOFF FAIL on slack and electrical alone; frozen, equivalence and the ECO goal (284 of 300) passed
     - -68.1 (extracted)
     - -113.5 (extracted)
     - +1.7 (extracted)
     - 0
     - 0
     - about 76,800
     - 253.3 x 126.6
   * - eco-4
     - the routed ECO's repair of commit 763536f (threshold-voltage swaps first) on eco-3's stage database
     - final views and GDS; 8 swaps and one split net, 3 nets routed in two attempts; 26 nets of the swapped
       cells left without wires (so-11)
     - +31.5 (extracted, without those nets)
     - 0
     - +1.7 (extracted)
     - 0
     - 0 markers after attempt 2
     - about 76,800
     - 253.3 x 126.6
   * - so-11
     - ``tests/signoff_all.sh eco_a`` of commit 763536f on eco-4's final database
     - SIGNOFF FAIL on routing, lvs and parasitics: the 26 open nets; 26 checks passed, frozen among them
     - not standing
     - not standing
     - not standing
     - 0
     - 26 opens
     - about 76,800
     - 253.3 x 126.6
   * - eco-5
     - the routed ECO's repair of commit 7d3a6a0 (every held wire kept) on eco-3's stage database; logs lost
       with the machine
     - final views and GDS; 76,975 nets kept their wires, the changed nets routed in two attempts
     - +21.5 (extracted)
     - 0
     - +1.7 (extracted)
     - 0
     - 0 markers after attempt 2
     - about 76,800
     - 253.3 x 126.6
   * - so-12
     - ``tests/signoff_all.sh eco_a`` of commit 7d3a6a0 on eco-5's final database
     - cut off with the machine, verdict not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - about 76,800
     - 253.3 x 126.6
   * - so-13
     - ``make -j 2 build/rev/eco_b/flow/6_final.gds`` of commit 22aadb1 from an empty build folder on a new
       machine, then ``tests/signoff_all.sh base``
     - base rebuilt count for count as so-9, final views and GDS; SIGNOFF PASS, 28 passed
     - +49.8 (extracted)
     - 0 (extracted)
     - +0.8 (extracted)
     - 0
     - 0 after 8 iterations
     - 76,704
     - 253.3 x 126.6
   * - eco-6
     - eco_a's ECO stage, routed ECO (``flow/eco_repair.tcl``) and final stage of commit 22aadb1 on so-13's final
       database
     - eco-3's stage figures (281 added, 3 moved), then eco-5's repair: 8 swaps, one split net, 76,975 wires kept
     - +21.5 (extracted)
     - 0
     - +1.7 (extracted)
     - 0
     - 0 markers after attempt 2
     - about 76,800
     - 253.3 x 126.6
   * - so-14
     - ``tests/signoff_all.sh eco_a`` of commit 22aadb1 on eco-6's final database
     - SIGNOFF PASS vle_eco_a, 29 passed, frozen (172 allowed changes), equivalence and the ECO goal among them
     - +21.5 (extracted)
     - 0
     - +1.7 (extracted)
     - 0
     - 0
     - about 76,800
     - 253.3 x 126.6
   * - rebuild-1
     - ``make build/rev/eco_b/flow/6_final.gds`` of commit f15728e from an empty build folder on a slower machine
     - base rebuilt count for count as so-9 in 3 h 28 min, final views and GDS; eco_a's ECO stage stopped with the machine in its routing, as eco-6 up to then
     - +49.8 (extracted)
     - 0 (extracted)
     - +0.8 (extracted)
     - 0
     - 0 after 8 iterations
     - 76,704
     - 253.3 x 126.6
   * - rebuild-2
     - ``make build/rev/eco_b/flow/6_final.gds`` started at commit ae39006 from an empty build folder, the ECO
       stages reading the scripts of commit facc0a5
     - base rebuilt count for count as so-9 in 1 h 56 min, final views and GDS
     - +49.8 (extracted)
     - 0 (extracted)
     - +0.8 (extracted)
     - 0
     - 0 after 8 iterations
     - 76,704
     - 253.3 x 126.6
   * - eco-7
     - eco_a's ECO stage (routing mode: whole block), routed ECO and final stage of commit facc0a5 on rebuild-2's
       final database
     - eco-6's figures count for count (281 added, 3 moved, 8 swaps, one split net); final picture as eco-6's
     - +21.5 (extracted)
     - 0
     - +1.7 (extracted)
     - 0
     - 0 markers after attempt 2
     - about 76,800
     - 253.3 x 126.6
   * - so-15
     - ``tests/signoff_all.sh base`` of commit 0f993a8 on rebuild-2's final database
     - SIGNOFF PASS vle, 28 passed
     - +49.8 (extracted)
     - 0
     - +0.8 (extracted)
     - 0
     - 0
     - 76,704
     - 253.3 x 126.6
   * - so-16
     - ``tests/signoff_all.sh eco_a`` of commit 0f993a8 on eco-7's final database
     - SIGNOFF PASS vle_eco_a, 29 passed, frozen (172 allowed changes), equivalence and the ECO goal among them
     - +21.5 (extracted)
     - 0
     - +1.7 (extracted)
     - 0
     - 0
     - about 76,800
     - 253.3 x 126.6
   * - eco-8
     - eco_b's ECO stage (routing mode: changed nets alone) of commit facc0a5 on eco-7's final database
     - patch placed (15 added, 3 new flops); its 50 changed nets left 23, 12, 11 and 9 markers in four attempts,
       so the whole block was routed again (72.2 min); 7 electrical misses left to the routed ECO, not reached
     - +20.4 (extracted)
     - 0
     - +1.6 (extracted)
     - 0
     - 0 after 8 iterations of the whole block
     - about 76,800
     - 253.3 x 126.6
   * - eco-9
     - eco_b's routed ECO and final stage of commit 912e067 on eco-8's database
     - 7 electrical misses repaired by splitting one 68-load net (4 buffers); 6 nets routed alone in 4 attempts,
       0 markers; final picture ``img/eco-9.png``
     - +20.4 (extracted)
     - 0
     - +1.6 (extracted)
     - 0
     - 0 markers after attempt 4
     - about 76,800
     - 253.3 x 126.6
   * - so-17
     - ``make signoff`` of commit 912e067 with every flow and ECO stage up to date in the build folder
     - SIGNOFF PASS vle (28 passed), vle_eco_a (29) and vle_eco_b (29: frozen, equivalence and 19 ECO instances
       of at most 300 among them); project checks passed on all three
     - +49.8, +21.5, +20.4 (extracted)
     - 0
     - +0.8, +1.7, +1.6 (extracted)
     - 0
     - 0
     - 76,704 to about 76,800
     - 253.3 x 126.6
   * - so-18
     - ``make -j 2 signoff`` of commit 149b6a7 (release 1.0) from an empty build folder
     - base rebuilt count for count as rebuild-2 (2 h 09 min to GDS) and SIGNOFF PASS vle (27 passed, lock not
       applicable in a clone outside the work folder); the machine was shut down in eco_a's ECO stage
     - +49.8 (extracted)
     - 0
     - +0.8 (extracted)
     - 0
     - 0 after 8 iterations
     - 76,704
     - 253.3 x 126.6
   * - so-19
     - ``make -j 2 signoff`` of commit 8505d29 (release 1.0's design and flow) from an empty build folder on a new
       machine, benches of fn-6 and fn-7
     - base (1 h 44 min to GDS) and eco_a rebuilt count for count with byte-identical layout pictures; SIGNOFF PASS
       vle (28 passed) and vle_eco_a (29); stopped in eco_b's whole-block routing
     - +49.8, +21.5 (extracted)
     - 0
     - +0.8, +1.7 (extracted)
     - 0
     - 0 after 8 iterations (base and eco_a)
     - 76,704 to about 76,800
     - 253.3 x 126.6
   * - route-11
     - ``make final`` of the RTL of commit 2f9705f (the half vector, 41 registers a slot) with release 1.0's flow,
       from an empty build folder
     - detailed routing without violations (31,738, 6,158, 5,082, 233, 40, 1 and 0 after each iteration, 4 h 04
       min on a shared machine); routed ECO of 31 hold buffers and a split net (67 nets routed alone, 3 attempts
       with the keep-out rule of commit 9c79c77; the first run's 4 attempts left 5 markers) and final stage;
       utilization 47.9% at the floorplan; picture ``img/route-11.png``
     - +35.3 (extracted)
     - 0
     - +3.2 (extracted)
     - 0
     - 0 after 7 iterations, 0 markers after the routed ECO
     - 79,652 after global routing repair
     - 253.3 x 126.6
   * - so-20
     - ``tests/signoff_all.sh base`` of commit 5a3f43f on route-11's final database; eco_a's ECO stage on it
       stopped in its whole-block routing
     - SIGNOFF FAIL vle, 27 passed, clocks failed (clock slew at TT 68.7 ps on 13 of 13,331 pins, limit 60)
     - +35.3 (extracted)
     - 0
     - +3.2 (extracted)
     - 0
     - 0
     - 79,687
     - 253.3 x 126.6
   * - hv-2
     - ``make floorplan`` of the RTL of hv-2 (40 registers a slot) in a flow folder of its own
     - floorplan and scan insertion; utilization 47.7% at the floorplan with taps (CI on hv-2's commit), 0.2 points
       over the plan's 46% and 1.5 points
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 75,287
     - 253.3 x 126.6
   * - route-12
     - ``make final`` of the RTL of commit ca03b70 (hv-2, 40 registers a slot), from the stamps at global routing;
       routed ECO with the scripts of commit 8a2c71e
     - detailed routing without violations (30,856, 5,723, 4,341, 114, 3, 1, 1 and 0 after each iteration, 3 h
       32 min); typical clock slew at most 39.6 ps; routed ECO of 31 hold buffers (62 nets routed alone, 3
       attempts) and final stage, 10 slew misses at SS left on three nets too small to split; utilization 47.7%
       at the floorplan; picture ``img/route-12.png``
     - +37.4 (extracted)
     - 0
     - +3.0 (extracted)
     - 0
     - 0 after 8 iterations, 0 markers after the routed ECO
     - 78,735 after global routing repair
     - 253.3 x 126.6
   * - so-21
     - ``tests/signoff_all.sh base`` of commit 3f44574 on route-12's final database
     - SIGNOFF FAIL vle, 27 passed, electrical failed (slew at SS up to 330.1 ps on 10 pins of three nets, limit
       320); clocks passed (typical clock slew at most 39.6 ps)
     - +37.4 (extracted)
     - 0
     - +3.0 (extracted)
     - 0
     - 0
     - 78,766
     - 253.3 x 126.6
   * - route-12, second routed ECO
     - route-12's routed database, routed ECO with the scripts of commit 3f44574 (slow nets with few loads)
     - three scan flops swapped to SL and 31 hold buffers, 78 nets routed alone in 4 attempts; no slew miss left;
       typical clock slew at most 41.5 ps; final stage; picture ``img/route-12-eco2.png``
     - +37.4 (extracted)
     - 0
     - +3.0 (extracted)
     - 0
     - 0 markers after the routed ECO
     - 78,766
     - 253.3 x 126.6
   * - so-22
     - ``tests/signoff_all.sh base`` of commit 53435b5 on the second routed ECO's final database
     - SIGNOFF FAIL vle, 27 passed, routing failed (4 M2 markers between a held net and a swapped flop that the
       legalizer mirrored); electrical and clocks passed
     - +37.4 (extracted)
     - 0
     - +3.0 (extracted)
     - 0
     - 4 (sign-off's routing check)
     - 78,766
     - 253.3 x 126.6
   * - route-13
     - ``make build/flow/5_1_grt.odb`` of the RTL of commit b648511 (sched-3 and ports-1), flow of commit bcfff2f
     - global routing, three rounds, no overflow (25.2% of the resources used), issue select path +351.4 ps;
       utilization 47.1% at the floorplan; picture ``img/route-13-congestion.png``
     - +52.3 (global route)
     - 0
     - +4.1 (global route)
     - 0
     - not routed
     - 77,245 after global routing repair
     - 253.3 x 126.6
   * - route-14
     - ``make final`` of the RTL of commit 04a3660 (route-13's with comments added) from an empty build folder on
       a new machine, flow of commit bcfff2f, routed ECO again with commit 3268499
     - route-13's figures through global routing; detailed routing without a violation in 1 h 41 min; the routed
       ECO's 60 changed nets left 12 markers after four attempts, and 9 with the keep-outs that the router touched
       dropped, so the stage failed both times; picture ``img/route-14.png`` (before the routed ECO)
     - +37.4 (extracted, after the routed ECO's round)
     - 0
     - +3.1 (extracted, after the round)
     - 0
     - 9 markers after the routed ECO
     - 77,245 after global routing repair
     - 253.3 x 126.6

Runs of the models and of the testbench that decided something have records of their own: ``sched-1`` (the
parameter row bound and the point program), ``fn-1`` and ``fn-2`` (the testbench and mutants), ``fn-3`` (coverage, mutants and the four-state reset run), ``fn-4`` (bench vertices for the datapath survivors), ``fn-5`` (the ECO revisions' testbench, coverage and mutants), ``fn-6`` (the exact latency of every vertex alone, and the two control survivors), ``fn-7`` (two review draws of mutants, the read data hold and the channel's reopening wait state), ``hv-1`` (the half vector without cancellation, its schedule and accuracy), ``fn-8`` (the light behind the vertex, short core reset pulses and the workload figure over whole rounds),
``hv-2`` (the operation list and schedules that restore the uniform program's figures), ``fn-9`` (the bench's
uniform program alone at every light count and its sustained rate), ``sched-2`` (a point template for 39
registers, found at span 31 and not adopted), ``pace-1`` (release 1.0's synthesis timed again on the present
machine, against so-19's stage times), ``sched-3`` (the uniform program's first steps placed again, for its rates
with one, two and four lights), ``ports-1`` (read ports chosen per register, and the utilization within the
plan), and
of the sign-off, ``so-1`` (the checks that need no routed layout), ``so-2`` (the final stage and the sign-off's
layout, deck, function and logic checks on a global-route database) ``so-3`` (the whole sign-off run on
route-6's views, both modes), ``so-4`` (the whole run on route-9's views, with the figures of ``signoff.csv``) and
``so-5`` (routing, drc and lvs on route-9's database as the router wrote it), ``so-6`` (the whole run on
route-10's views), ``so-7`` (the whole run after reco-2's first routing, failed on eight corner spacing markers)
``so-8`` (the whole run after reco-2 as kept, SIGNOFF PASS, with the figures of ``signoff.csv``) and ``so-9``
(``make signoff`` from a clean checkout, the base design rebuilt and signed off with so-8's figures) and ``so-10``
(the whole run of eco_a on eco-3's final database), ``so-11`` (the same on eco-4's), ``so-12`` (the same on eco-5's, cut off),
``so-13`` and ``so-14`` (the base and eco_a rebuilt from a clean build folder and signed off) and ``so-15`` and
``so-16`` (the same again, in rebuild-2's record) and ``so-17`` (``make signoff`` over the three built revisions,
in eco-9's record) and ``so-18`` (``make signoff`` of release 1.0 from an empty build folder, base only) and ``so-19`` (the same on
a new machine, base and eco_a) and ``so-20`` (route-11's sign-off, failed on clock slew at TT, and eco_a's ECO stage stopped) and ``so-21``
(route-12's sign-off, failed on slew at SS on three nets) and ``so-22`` (the same after the second routed ECO,
failed on routing at a mirrored flop); the hand-off
views have ``views-1`` (the base views of route-9's final database, read back) ``views-2`` (the signed-off
base views, read back, and the readback failing on damaged copies), ``views-3`` (the same, rebuilt by so-9),
``views-4`` (the same, rebuilt by rebuild-1), ``views-5`` (eco_a's views of eco-7's database, read back) and
``views-6`` (eco_b's views of eco-9's database, read back); and ``route-probe`` the routing step's checker on a
signed-off database and a trial of the changed-net routing without keep-outs.
