# Wickenburg-VLE vertex lighting engine

`vle` is the vertex lighting engine of a display GPU for avionics and automotive cluster displays. It runs OpenGL SC
fixed-function lighting for up to eight point, directional or spot lights per vertex, with two-sided color and
separate specular, in a 24-bit internal float. Vertices arrive on a 224-bit valid/ready link, and front and back
primary and secondary colors leave in order on a 128-bit link. Light and material state comes in over an AHB-Lite
slave at 400 MHz, in two versions so that the next draw can be loaded while the current one is lit. The block is one
flat level in ASAP7, with 14 SRAM macros, built for a 900 MHz core clock.

![Final layout, routed ECO and detailed routing without violations, run reco-2, supply nets hidden](runs/img/reco-2.png)

## Targets and measured figures

Figures come from the runs named in the last column (records in `runs/`). The operation list changed at commit
2f9705f (the half vector, hv-1) and again with hv-2, the uniform program's placement with sched-3 (commit 9ec4d56)
and the register file's read ports with ports-1. The present RTL is laid out through detailed routing, and its
routed ECO has not yet finished without routing markers (route-14, Status). The timing, power,
IR drop and clock rows give the figures of route-12, the base laid out from hv-2's RTL (commit ca03b70), as so-21
measured them, with release 1.0's signed-off layout (so-8, the old operation list) in brackets. route-12 was not
signed off: so-21 failed on slew at SS on three nets, and so-22, after a second routed ECO that mended them, on 4
routing markers at one scan flop.
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with scan flops,
clock gates, 5% derates, the locked uncertainty and propagated clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz at sign-off, both modes, every corner | +37.4 ps setup at SS (sign-off's timing of the routed design) [+49.8 ps]; shift mode +842.9 ps [+839 ps] | so-21 [so-8] |
| hold | no negative slack at FF | +3.0 ps at FF (a write of an input FIFO macro), +7.9 ps at SS [+0.8 and +6.4 ps] | so-21 [so-8] |
| fabric clock and crossings | 400 MHz, crossings bounded to 1.111 ns | every path between the clocks bounded; crossings check passed | so-1 |
| issue select slack kept for round robin | at least 120 ps | 351.4 ps at global routing in route-13 and route-14, the present RTL (304.0 ps in route-12; 220.5 ps in release 1.0's route-10, of which eco_a's round-robin select took about 212 ps and kept 8.7 ps, extracted) | route-13, route-14, route-12, route-10, eco-3 |
| throughput, eight point lights, two-sided | at most 99 core cycles a vertex | 94 (`FIGURE vertex_cycles_8l`, over 15 whole rounds of eight color words); 93 on the ECO revisions; the run fails below the program's 92 steps. With SPOT set (the uniform program) 119 on base and 101 on the ECO revisions, against the 123.5 and 103.6 stated before the half vector, which the run holds them to; with one, two and four spot-lit lights 27.60, 39.48 and 67.50 on base (fixed priority) and 23.63, 32.63 and 57.63 on the ECO revisions (round robin), against 29.8, 42.5, 69.6 and 23.6, 35.6, 59.6 | fn-9, sched-3 |
| color error against double precision | as the reference paper, section 3.4 | at most 1 unorm8 step up to exponent 50 and 4 at 128 near a highlight, both programs, specular products below 0.6; lights 0.05 to 4.5 degrees behind the vertex within those figures in the bench; with a specular product from 0.6 up to 1, within 2 steps up to exponent 50 and 7 at 128 (the table's interpolation) | hv-2, fn-9 |
| size | about 50,000 placed cells, 14 macros, corrected to the measured count | 78,766 cells in route-12's final database (design metrics, without taps and fill) [76,704 placed cells after clock trees and repair]; 73,855 standard cells after synthesis of the present RTL; 14 macros; four pipes are the fewest that meet 99 cycles a vertex | so-21 [so-8], ports-1, synth-2 |
| utilization at floorplan | 46% | 47.1% of the fixed core (cells, taps and macros, the floorplan check's measure), within the plan's 1.5 points, with 40 registers a slot and read ports chosen per register (48.0% with sched-3's ports, 47.7% with hv-2's, 46.7% in release 1.0) | ports-1 |
| outline | 2:1 rectangle, long edge north, die at most 32,896 um2 | core 253.26 x 126.63 um (2.000), die 255.42 x 128.79 um (32,896 um2), fixed by the floorplan | so-8 |
| pins | vertex link north-west, color link north-east, the rest west | all 464 ports on their edges, in order | so-8 |
| SLVT share | at most 25% of cells | 10.1% [10.5%] | so-21 [so-8] |
| signal layers | M1 to M7 | global routing on M2 to M7 (clocks on M4 to M7) without overflow; detailed routing without violations in 1 h 41 min on 12 threads for the present RTL (route-14), 3 h 32 min for hv-2's on a slower machine (route-12) [1 h 25.8 min in route-10]; the routed ECO's changed nets: 62 routed alone in three attempts (route-12), 60 left 9 markers after four (route-14) | route-14, route-12 [route-10, reco-2] |
| clock skew | balanced branches | 43.6 ps over the flops of `core_clk` with 383.1 ps of insertion at SS on the extracted routed design (project clock report, no derate) [42.2 and 384.2 ps]; 33.3 ps at the clock tree stage against 83.9 ps before the gate balancing (grt-8); clock slew at typical at most 39.6 ps against 60 | so-21 [so-8], grt-8, route-12 |
| scan | eight chains, seven on core_clk and one on hclk | 3 x 1,847 and 4 x 1,848 flops on core_clk, 188 on hclk, a clock gate's flops together; shift simulation through every chain of the final netlist passed | route-12, so-21 |
| power | from the workload run | 99.2 mW at TT over the sustained stream's window, macros at the locked figures [98.4 mW] | so-21 [so-8] |
| static IR drop | 3% per rail | 1.18% (8.28 mV) on VSS, supply at every M7 strap [1.18%, 8.3 mV] | so-21 [so-8] |
| coverage | 90% of lines and of branches | 100% and 100%, two written exclusions, on every revision | fn-3, fn-5 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 on every revision; 19 of 20 control mutants on every revision (18 of 20 before fn-6; eco_a 20 of 20 where the check's proof decided the fetch valid reset); review draws on base: 27 of 30 and 20 of 20 (`--seed 2`), 27 of 30 and 17 of 20 (`--seed 3`, bench of 35b57ec) | fn-4 to fn-7 |
| RTL equivalence | netlist equal to the RTL | rtl and equiv passed, gatesim on the final netlist too | so-21, so-8 |
| sign-off | SIGNOFF PASS in both modes at every corner | present RTL: routed without a violation, routed ECO failed on 9 markers (route-14), not signed off; the last signed-off layout is release 1.0 (commit 912e067), which carries the old operation list and loses the specular term with a light nearly behind the vertex (hv-1). hv-2's RTL: base SIGNOFF FAIL twice, 27 checks passed, electrical failed on slew at SS (so-21), then after a second routed ECO routing failed on 4 markers at a mirrored scan flop (so-22). Release 1.0: base: SIGNOFF PASS, 28 checks passed, the rest not applicable (nothing frozen, no antenna rules, no rebuilt view, no hardened macro, no fault list), pending list empty, again from a clean checkout; base again from an empty build folder at commits 22aadb1 (so-13) and 0f993a8 (so-15); eco_a: SIGNOFF PASS, 29 checks passed, frozen and the 300-instance goal among them, setup +21.5 ps, hold +1.7 ps (so-14, and so-16 at commit 0f993a8); eco_b: SIGNOFF PASS, 29 checks passed, frozen, equivalence and the goal among them (19 instances added, none moved), setup +20.4 ps, hold +1.6 ps; all three again under `make signoff` of commit 912e067 (so-17) | so-21, so-22; so-8, so-9, so-13, so-14, so-15, so-16, so-17 |

## Status

The operation list changed at commit 2f9705f, so that the half vector no longer cancels with a light nearly behind
the vertex (hv-1), and the specular lookup's look-back assertions allow for core resets shorter than their windows
(2f9705f, be6a378, fn-8). That list made the uniform program slower and took 41 registers a slot. The operation
list, the schedule ROM and the bench changed again with hv-2: the distance's reciprocal is gone, N.h and the
attenuation take fewer steps after RSQ(dd), S.VP reads its parameter row in two steps, the ambient accumulator
starts at Acs, and the uniform program's steps are placed by the z3 solver. sched-3 then placed the uniform
program's first 32 steps again as one block, so that slots with one, two and four lights reach their tail copies
earlier, and ports-1 gave each register a home read port, which took 2,268 cells out of synthesis. The half vector
and its accuracy stay, every figure that the uniform program had before 2f9705f is back or better, the schedule
needs 40 registers a slot, and the floorplan of the present RTL fills 47.1% of the fixed core, within the plan.
The bench checks the uniform program's latency alone at every light count and its sustained rate at one, two, four
and eight lights (fn-9, sched-3). Release 1.0 (the design, flow and sign-off files of commit 912e067) has the
operation list of before 2f9705f and is superseded.

No layout of the present RTL is finished or signed off. The last finished, signed-off layouts are release 1.0's
(commit 912e067: base so-8, eco_a so-14 and so-16, eco_b so-17), and they carry the operation list of before
2f9705f, whose half vector cancels with a light nearly behind the vertex, so that the specular term is lost there
(hv-1).

The base is laid out from the present RTL through detailed routing without a violation (route-14, from an empty
build folder, with route-13's figures at every stage up to global routing). Its routed ECO (35 new and resized
cells, 60 changed nets) met timing and the electrical limits on the extracted design, but routing the changed nets
alone beside the held wiring left 12 markers after four attempts, and 9 once keep-outs that the router's markers
touched were dropped (commit 3268499), so the stage failed. The same commit gives the base's routed ECO the
revisions' fallback, every signal net routed again along its guides, which has not run in the stage (run by hand
outside it, it routed without a violation in 85 minutes); `make final` starts again from the routed database. route-12 laid out hv-2's RTL, and its sign-offs failed on one check each:

| revision | layout | sign-off | setup (SS) | hold (FF) |
|---|---|---|---|---|
| base, present RTL | route-14: routed without a violation (route-13's figures through global routing, issue select +351.4 ps); routed ECO: 23 hold buffers and three slow nets split, 9 markers left after four attempts of changed-net routing, stage failed | not run | +37.4 ps (extracted, after the routed ECO's round) | +3.1 ps (extracted, after the round) |
| base, hv-2's RTL | route-12: routed without violations, two routed ECOs and final stages | so-21: SIGNOFF FAIL, 27 checks passed, electrical failed (slew at SS up to 330.1 ps on 10 pins of three nets); so-22 after the second routed ECO, which swapped those drivers to SL: SIGNOFF FAIL, 27 passed, routing failed (4 M2 markers between a held net and a swapped flop that the legalizer had mirrored) | +37.4 ps | +3.0 ps |
| eco_a | not laid out from the present RTL | not run | - | - |
| eco_b | not laid out from the present RTL | not run | - | - |

The ECO patches apply to the present RTL, with their bench sections carried over (the round-robin bounds and rates
in eco_a, the saturation edge in eco_b) and their RTL hunks as they were, and all three revisions' benches pass
(sched-3, ports-1). The routed ECO keeps a threshold-voltage swap in place with its wires, and its checker
counts markers between held nets and the cells that the change placed (so-22); in route-14 those markers released
held nets as intended. The next work is the base's routed ECO with the whole-block fallback, its final stage and sign-off, then the revisions' ECO stages on its database, their routed ECOs and their
sign-offs (Open). Until `eco/frozen_except.py` writes them from those stages, the frozen exception lists of
`signoff/vle_eco_a.toml` and `signoff/vle_eco_b.toml` name release 1.0's instances.
The ECO layouts of release 1.0 (eco-7, eco-8 and eco-9) and the hand-off views of views-4 to views-6 carry the old
operation list.

RTL freeze: the RTL is frozen at commit dd58beb. The first pass through scan, clock trees and routing called for
no RTL change; every later RTL change cites the report, review finding or failing test behind it. The latest are
the operation list's half vector, whose schedule ROM changed at commit 2f9705f, with the specular lookup's
look-back assertions qualified for short core resets (2f9705f and be6a378): a light nearly behind the vertex lost
the specular term, and a core reset of 2 to 6 edges fired an assertion (hv-1, fn-8); and hv-2's operation list
and schedule ROM, after the uniform program's latency and rate figures had grown with hv-1 (fn-9 shows the bench
failing on the ROM of before); sched-3's schedule ROM, after the uniform program's rates with one, two and four
lights had stayed worse than stated (the bench's new streams fail on the ROM of before); and ports-1's read port
fields, after sched-3's floorplan had filled 48.0% of the core. The ECO revisions change copies of the RTL through
patches.

Closed: the specification, interface and review table; the bit-exact model and the schedule generator; the full
RTL at NUM_PIPES = 4; the self-checking testbench with 100% line and branch coverage and mutants above their
bars on every revision; the four-state reset run; the constraints of both modes; synthesis whose netlist passes
the sign-off's RTL equivalence; the fixed outline; scan stitching with its shift simulation; the clock trees
with balanced gated branches; the flow through global routing with timing repaired there in rounds; detailed
routing without violations (route-10); the routed ECO with detailed routing of only the changed nets (reco-2);
the sign-off of the base design, SIGNOFF PASS (so-8), and `make signoff` from a clean checkout rebuilding the base
count for count and signing it off again (so-9); the base hand-off views, built and read back, and the readback
failing on damaged views (views-2, views-3); the ECO revisions' specification, patches, model and tests (fn-5);
the bench's exact latency of every vertex alone, which catches the slot 0 family survivor (fn-6); the
read data hold, the reopening wait state, the SWAP index kept through a FLAGS write and the pairs across a draw
boundary in the bench (fn-7); the half vector without cancellation in the operation list and the model (hv-1), and
the bench's vertices with the light behind them, short core reset pulses and the workload figure over whole rounds
(fn-8); the operation list and schedules that bring back the uniform program's latencies, eight-light rates and
bounds with 40 registers a slot (hv-2), and the bench's checks of them (fn-9); the uniform program's rates with
one, two and four lights and the bench's streams that check them (sched-3); the utilization at the floorplan within
the plan (ports-1);
the ECO stage of eco_a placing its patch and routing the block again without a violation (eco-3), and eco_a's
sign-off, SIGNOFF PASS (so-14, and so-16 on its rebuild eco-7), with its hand-off views built and read back
(views-5); eco_b's ECO stage (eco-8) and routed ECO (eco-9), its sign-off, SIGNOFF PASS (so-17), and its hand-off
views built and read back (views-6); `make signoff` over the three built revisions (so-17); the integration notes.

Open, each with its reason:

- The layouts from the present RTL. The base is routed without a violation (route-14), and its routed ECO failed
  twice on routing markers: four attempts at routing the 60 changed nets alone beside the held wiring left 12,
  then 9 once keep-outs that the router's own markers touched were dropped and their held nets released (commit
  3268499). The router's last markers lay against keep-outs made from the checker's corner-spacing markers
  against held wiring. The same commit lets the base's routed ECO route every signal net again along its guides
  where the attempts leave markers, as the revisions' routed ECO does; that fallback has not run in the stage.
  Run by hand outside the stage on the database before the last attempt, it routed the whole block without a
  violation in 85 minutes (route-14); its database was not used.
  The routed ECO's timing met: setup +37.4 ps, hold +3.1 ps, no electrical miss (extracted). The final stage and
  the sign-off of the base, and eco_a and eco_b (ECO stages, routed ECOs, frozen lists, sign-offs and hand-off
  views), are still to run. route-12, the base laid out from hv-2's RTL, failed its sign-off on slew at SS on three
  nets (so-21) and, once its second routed ECO had swapped their drivers to SL, on 4 routing markers at one of
  those flops, which the legalizer had mirrored under a held M2 wire (so-22); both causes are mended in the routed
  ECO, and in route-14 the checker's markers against placed cells released their held nets, but no swap was
  needed there. route-11's miss, clock slew at typical on register-file leaves (so-20), did not recur: the routed
  ECO times clock slew at typical on the extracted wires and splits a slow leaf between its buffer and a twin
  (commit 8a2c71e); that repair has not yet run on a design that needs it (route-14's typical clock slew was at
  most 38.9 ps). On route-14's machine whole-block detailed routing of the present netlist took 1 h 41 min and
  synthesis 141 s, against 3.5 to 4 h and 250 s on the machine of route-11 to route-13 (pace-1); the flow from
  an empty build folder to the routed database took 2 h 24 min there.
- `make signoff` has not rebuilt the three revisions from an empty build folder within one session. so-9 ran it
  from a clean checkout and an empty build folder: the base flow took 2 hours to GDS and its sign-off 45 minutes,
  both SIGNOFF PASS, but the ECO stage of eco_a beside that sign-off was killed for memory, so the ECO revisions
  were built after it (eco-3). Each ECO stage now waits for the previous revision's sign-off. On the machine of
  rebuild-2 the pieces, run in the order that `make signoff` gives, took 1 h 56 min for the base (rebuild-2), 25
  to 26 minutes for its sign-off (so-15, so-17), 1 h 36 min for eco_a's ECO stage, routed ECO and final stage
  (eco-7), 27 to 28 minutes for its sign-off (so-16, so-17), 2 h 11 min for eco_b's ECO stage (eco-8), 31 minutes
  for its routed ECO and final stage (eco-9) and 28 minutes for its sign-off (so-17): about 7 h 40 min in all,
  more than a session leaves before its work must land. so-17 ran `make signoff` over the built revisions instead.
  so-18 ran `make -j 2 signoff` of release 1.0 from an empty build folder: the base came out count for count as
  rebuild-2 in 2 h 09 min and passed its sign-off in 24 minutes, and the machine was shut down in eco_a's ECO stage.
  so-19 ran it again on a new machine, about 20% faster: the base (1 h 44 min to GDS) and eco_a came out count for
  count with byte-identical layout pictures and passed their sign-offs (SIGNOFF PASS, with the benches of fn-6 and
  fn-7), and eco_b's ECO stage started 3 h 50 min after the run did; it was stopped in eco_b's whole-block routing
  when the session's work had to land. At that pace the whole run would take about 6 h 30 min.
  Most of that time is whole-block detailed routing (66 minutes for the base, 71 and 72 for the two ECO stages)
  and eco_b's four failed attempts at routing its changed nets alone (49 minutes), below.
- Routing of the ECO revisions: eco_a's ECO stage routes every signal net again along its guides, since routing
  only the changed nets beside held wiring did not converge for ECO A's 988 nets (eco-1) and holding the other nets
  as regular wiring stopped on DRT-1231 (eco-2). eco_b's ECO stage routes its changed nets alone beside the held
  wiring of all others, as the revisions' routed ECO does (commit facc0a5), and the whole block only if that
  leaves markers. On ECO B's 50 changed nets (eco-8) it did: four attempts in 49 minutes left 23, 12, 11 and 9
  markers, so that stage routed the whole block too. The revisions' wiring therefore differs from the previous
  revision's throughout the block, within the same global cells and layers, where the requirements ask for the
  changed nets to be routed incrementally. The sign-off's frozen check keeps cells, places, pins and the clock
  tree's cells and sinks, not wires. The routed ECOs' own changes (3 nets in eco-7, 6 in eco-9) were routed alone
  and converged, in 2 and 4 attempts.
- Issue select margin: ECO A took about 212 ps of the select path's 220.5 ps at global routing, more than the
  120 ps that the specification's margin kept for it; the path meets with 8.7 ps in eco_a (eco-3).
- Routed ECO method, known weaknesses: the router does not check corner spacing against the held nets' special
  wiring, so the routing step runs the router's checker on the routed database after each attempt and turns its
  markers into keep-outs for the next (reco-2). A keep-out the size of the marker moves the routed wire only as far
  as it must: in eco-9 the same routed net's line-end met the line-end of the next held wire along the same row
  twice (attempts 2 and 3) before attempt 4 was clean. The checker's markers on a routed net alone are not counted,
  since neither the router nor the sign-off reports them (5 such on one split net in reco-2). The checker runs in
  30 um windows and keeps a window's markers only away from its edges, where it reports false ones; it still
  reports markers that the sign-off's routing check does not: over the 10 windows of ECO B's changed nets on
  eco_a's final database, which that check passed in so-16 and so-17, it reported 321 markers, one of them between
  two nets (an end-of-line keep-out with a box of zero height) (run route-probe). Such a marker in an
  attempt becomes a keep-out that the router did not need. Routing the held nets near each marker with the change,
  in place of keep-outs, diverged on ECO B's 50 nets: the router left no marker of its own in any attempt, while
  its checker found 8, 15 and 25 corner-spacing misses against held wiring as the routed set grew from 50 to 223
  nets (route-probe). The keep-outs narrow the router's room, and on eco_a's
  14 nets the router's own markers then stayed above zero (eco-3), as on eco-1's 988 and eco-8's 50. The
  threshold-voltage swaps, the upsizing of a slow net's driver and the held wires are in the revisions' routed ECO
  (`flow/eco_repair.tcl`), the held wires also in eco_b's ECO stage; the base keeps the routed ECO it was signed
  off with.
- Mutant survivors: none of the 30 in the bench's draw survives on any revision. One of 20 control mutants
  survives: the step fetch's valid flop set during reset. By the reasoning in fn-6 it changes no output (the one
  step that it fetches after reset writes nothing, and slot 0's load overwrites what it leaves), so no test can
  catch it; the check's proof, bounded in time, did not decide it on base and eco_b, and on eco_a proved it
  equivalent in one run and left it undecided in another (fn-7). The other earlier survivor, slot 0's program family load, is caught since fn-6 by the
  bench's exact latency of every vertex alone in the engine. Two review draws of the check (`--seed 2` and
  `--seed 3`, fn-7) leave 3 and 6 survivors on base above both bars, after four checks were added to the bench
  for four others (the read data hold, the channel's wait state at its reopening after a core reset, a FLAGS write
  while a swap is armed, and the exact latency of a vertex with later vertices in higher slots across a draw
  boundary). They are rounding-tie faults of the FMA sticky bit, the color code conversion and two register bits
  (five), the specular RAM enabled while idle (changes no output by the record's reasoning), an allocation order
  that costs a cycle a vertex (only timing, within the goal), status registers that follow the snapshot's data
  lines before the capture, and a core-reset acknowledge beside an open snapshot handshake, which was not
  analysed.
- Spot draws: with SPOT set the uniform program takes 118.9 cycles per vertex at eight lights under base's fixed
  priority and 100.6 under round robin (sequencer model, sched-3; the bench's workload run measures 119 and 101), so
  the 99-cycle goal holds for point and directional lights only.
- CI passed on commit 04a3660 (clean clone, empty HOME, 14 of 14 checks, 25.5 minutes beside the base flow's placement and clock tree on route-14's machine; the commits after it change the routed ECO's scripts, which CI does not run, and documents). CI passed on commit f7d21bb (clean clone, empty HOME, 14 of 14 checks, 40.5 minutes; the commits after it change documents only). CI passed on commit b648511 (clean clone, empty HOME, 14 of 14 checks, 37.5 minutes beside the base flow; the floorplan check and the design metrics pass the utilization at 47.1%, and `signoff_function` ran the bench with the new streams, coverage and mutants). CI passed on commit e5be08e (clean clone, empty HOME, 14 of 14 checks, 47.2 minutes; the floorplan check and the design metrics read the utilization as open). CI on commit ca03b70 (hv-2; clean clone, empty HOME, 42.9 minutes beside the base flow's placement) passed 12 of 14 checks, among them the model, the unit benches, `signoff_function` (bench, coverage and mutants, survivor 7 alone) and the ECO revisions' lint and benches, and failed the floorplan check and the design metrics on the utilization, 47.7%, which hv-2 had expected within the window from a count without taps. The next commit lists it in `signoff/pending`; both checks, run again on that CI run's databases, read it as open and pass. CI passed on commit 9c79c77 (clean clone, empty HOME, 14 of 14 checks, 45.3 minutes beside the base's routed ECO). CI on commit c505451 (clean clone, empty HOME, beside route-11's detailed routing) passed model, unit benches, four-state reset and its bad input, `signoff_function`, `eco_lint` and `eco_bench`, and was stopped in `flow_stitch` to give the router the cores; on be6a378 the whole run failed only the floorplan check and the design metrics, on the utilization that c505451 lists as open (both read it as open on route-11's floorplan database). CI took 23.6 minutes on commit ba8cb74 (clean clone, empty HOME, 14 of 14 checks, beside eco_b's whole-block routing; the commits after it change run records and documents only), 21.1 on 35b57ec and 23.8 on 0024d44 (beside so-19's sign-offs and routing), and 21.5 minutes on commit b1076c0 (clean clone, empty HOME, 14 of 14 checks, beside the base's detailed routing on 12 threads). On commit 8505d29 it failed once, beside the base's placement: the sign-off's mutants check could not start one bench run (`prlimit: failed to execute ... Text file busy`, the tool executing a script that it had just written), so `signoff_function` failed and the other 13 checks passed. That run failed in starting a bench, not in a bench's verdict; it is listed here as a weakness of the sign-off tool under load, and it did not recur on b1076c0. It took 22.9 minutes on commit 3a2a1cf (clean clone, empty HOME, beside a routing trial on 4 threads), 27.4
  minutes on commit 0f993a8 (clean clone, empty HOME, beside eco_b's ECO stage on the machine of
  rebuild-2), 23.1 minutes on commit facc0a5 (beside the base flow's placement), 34.1 minutes on commit 219106d (clean clone, empty HOME, beside the base flow's placement on the
  machine of rebuild-1), 24.4 minutes on commit cf6f0fa (clean clone, empty HOME, beside the base flow) and 27.1 on ca68582
  (beside the sign-off of eco_a); 19.3 on 66b4235 (beside the ECO stage of eco_a and the base views), 21.1 on
  2938475 (beside the ECO stage) and 19.8 on 6444589 (nothing heavy beside it), about the 20 it aims at; earlier runs here took 29 to 33 minutes beside a detailed routing. Most of it
  is the flow through routability- and timing-driven global placement and chain stitching (`flow_stitch`), which
  a placement of 73,000 cells needs.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

Tools the project needs: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Yosys
with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, GNU make, g++ and Python 3. The ASAP7 platform is
read from `$FLOW_HOME`. Regenerating the point program's placement pattern (`model/template_search.py`) or the
uniform program's step placement (`model/uniform_search.py`) also needs Z3; the committed pattern and placement are
used otherwise. A rerun of `model/uniform_search.py` does not repeat the committed placement, because Z3 returned
different models for the same window on this machine; the committed one is the output of sched-3's run, and a
second run met the same figures with 101 steps (sched-3).

| command | what it does |
|---|---|
| `make test` | every check CI runs: model self-test, unit benches, the four-state reset run, the testbench, coverage and mutants through `signoff`, the ECO revisions' lint and testbench, the flow through chain stitching with the early sign-off, the floorplan and scan check and the design targets |
| `make synth` ... `make final` | the flow, one stage a script, outputs in `build/flow` (stages in `flow/README.rst`) |
| `make -j 2 signoff` | the base flow from a clean checkout to GDS, the ECO stages of eco_a and eco_b on it, and for each revision `signoff run signoff/vle_REVISION.toml --record` (7 cores) with the project's own checks (`tests/signoff_all.sh REVISION`); the revisions' syntheses run beside the base flow, each ECO stage waits for the previous revision's sign-off (memory), and the target fails at the end if any revision failed. From a clean checkout it rebuilt and signed off the base (so-9, and at release 1.0 in so-18 and so-19, with eco_a in so-19), and with every stage built it signed off all three revisions (so-17); it has not rebuilt all three from an empty build folder in one session (Status). |
| `make eco_lint`, `make eco_bench` | the ECO revisions' patched sources, their lint and their testbench |
| `make eco_final` | the ECO revisions' layouts: synthesis of the patched sources and the ECO stage on the previous revision's final database |
| `make views`, `make views_bad_input` | hand-off views of each revision, read back, and the readback failing on damaged views |
| `signoff run signoff/vle.toml --only lock,design,bench` | the testbench on the RTL |
| `signoff run signoff/vle.toml -D flow=PATH ...` | the sign-off on a trial's flow folder instead of `build/flow` |
| `make model_tables` | regenerates the schedule ROM, the SFU tables and the bench cases from their generators |

`build/` is a scratch folder; a clean checkout rebuilds everything in it.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vle_sched_pkg.sv`, `vle_sched_rom.sv` and `vle_sfu_rom.sv` are generated by `model/` |
| `rtl/models/` | simulation models of the SRAM macros, written from their LEF and Liberty pins |
| `tb/` | the self-checking testbench |
| `model/` | FP24 reference, schedule generator, sequencer and datapath models, case generator |
| `tests/` | unit benches, smoke bench, the bench's cases, the four-state reset run, the scan shift simulation and the CI script |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the pin order and the project's measuring scripts |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `eco/` | the ECO revisions' patches and make targets |
| `runs/` | run table, run records and the sign-off figures |
