# Wickenburg-VLE vertex lighting engine

`vle` is the vertex lighting engine of a display GPU for avionics and automotive cluster displays. It runs OpenGL SC
fixed-function lighting for up to eight point, directional or spot lights per vertex, with two-sided color and
separate specular, in a 24-bit internal float. Vertices arrive on a 224-bit valid/ready link, and front and back
primary and secondary colors leave in order on a 128-bit link. Light and material state comes in over an AHB-Lite
slave at 400 MHz, in two versions so that the next draw can be loaded while the current one is lit. The block is one
flat level in ASAP7, with 14 SRAM macros, built for a 900 MHz core clock.

![Layout after detailed routing capped at two iterations (7,315 violations left), run route-7, supply nets hidden](runs/img/route-7.png)

## Targets and measured figures

Figures come from the runs named in the last column (records in `runs/`). The design figures are those of
route-4, built by the flow of commit e860917 from the RTL of commit dd58beb, which is also the RTL freeze; of
grt-5, the same design with the clock tree stage of commit ece5417; of route-6, grt-5 routed with the router
capped (routing stage of commit f117287), and so-3, the whole sign-off run on route-6's views; of grt-6, the
flow of commit e02b3c9 (placement, clock trees and power grid changed) on the same RTL, and route-7, grt-6
routed with the router capped; or of grt-7, the flow of commit ba8c4eb (AO221, AO222 and OA222 cells kept out
of synthesis), which is the flow now.
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with scan flops,
clock gates, 5% derates and the locked uncertainty and propagated clocks, from the flow's own extraction where
the row says so and from global-route parasitics otherwise. Detailed routing has not finished without
violations, so nothing here is signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz at sign-off, both modes, every corner | -39.0 ps setup at SS, TNS -1.418 ns, in the sign-off's slack check on a routing with 7,315 violations and no routed ECO (+9.5 ps at its last global routing); -37.3 ps on route-6's views in the whole run so-3; +24.0 ps at the last global routing of the flow now | route-7, so-3, grt-7, open |
| hold | no negative slack at FF | -0.8 ps at FF on one scan SI pin, no routed ECO (sign-off's slack check); +3.6 ps at the last global routing of the flow now | route-7, grt-7, open |
| fabric clock and crossings | 400 MHz, crossings bounded to 1.111 ns | every path between the clocks bounded; crossings check passed | so-1 |
| issue select slack kept for round robin | at least 120 ps | 168.8 ps at placement, not measured since | place-1 |
| throughput, eight point lights, two-sided | at most 99 core cycles a vertex | 95 (`FIGURE vertex_cycles_8l`) | fn-3 |
| color error against double precision | as the reference paper, section 3.4 | at most 1 unorm8 step up to exponent 50, 6 at 128 (a back-face case reaches 26, see Status) | model |
| size | about 50,000 placed cells, 14 macros | 78,456 placed cells after clock tree and repair, 14 macros (80,305 in grt-5) | grt-7, open |
| utilization at floorplan | 46% | 46.4% | route-4 |
| outline | 2:1 rectangle, long edge north | core 253.26 x 126.63 um (2.000), die 255.42 x 128.79 um | route-4 |
| pins | vertex link north-west, color link north-east, the rest west | all 464 ports on their edges, in order | route-4 |
| SLVT share | at most 25% of cells | 10.0% after global routing (15.5% in grt-5) | grt-7 |
| signal layers | M1 to M7 | global route on M2 to M7 without overflow (grt-7); detailed routing capped at two iterations left 7,315 violations in 1 h 57 min on 12 threads (16,240 in route-6) | route-7, open |
| scan | eight chains, seven on core_clk and one on hclk | 5 x 1,793 and 2 x 1,792 flops on core_clk, 188 on hclk, stitched by location; shift simulation passed on the stitched netlist | route-4 |
| power | from the workload run | 98.0 mW at TT over the sustained stream's window (15.5 to 28.9 us of the bench), macros at the locked figures (99.9 mW on route-6's views) | route-7, so-3 |
| static IR drop | 3% per rail | 1.11% on VDD and 1.18% on VSS with the denser grid (the sign-off's ir check passed on route-7's views, run with `--only`); 4.42% and 3.84% on route-6's grid in the whole run | route-7, so-3 |
| coverage | 90% of lines and of branches | 100% and 100%, two written exclusions | fn-3 |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 18 of 20 (fn-3); passed again in so-3 | fn-3, so-3 |
| RTL equivalence | netlist equal to the RTL | rtl and equiv passed, gatesim on the final netlist too | so-1, so-3 |
| sign-off | SIGNOFF PASS in both modes at every corner | whole run on route-6's views: SIGNOFF FAIL, 21 checks pass, routing, drc, lvs, slack, electrical, clocks and ir fail; every failed item is in `signoff/pending` with its figure and cause, and the run with that list reads SIGNOFF OPEN | so-3, open |

## Status

RTL freeze: the RTL is frozen at commit dd58beb. The first pass through scan, clock trees and routing called for
no RTL change; every later RTL change cites the report, review finding or failing test behind it.

Closed: the specification, interface and review table; the bit-exact model and the schedule generator; the full
RTL at NUM_PIPES = 4; the self-checking testbench with 100% line and branch coverage and mutants at their bars;
the four-state reset run; the constraints of both modes; synthesis whose netlist passes the sign-off's RTL
equivalence; scan stitching with its shift simulation; the clock trees with the macro clock pins on the register
tree; the floorplan with every macro pin on the routing tracks; the flow through global routing with timing
repaired there in rounds; the design-target and clock-tree scripts; a first pass through every stage to GDS and
a whole sign-off run in both modes with every miss listed in `signoff/pending` (run so-3); the static IR drop
(1.11% and 1.18% on route-7's views with the denser grid).

Open, each with its reason:

- Routing: detailed routing does not yet end within a working session. Routes 1 to 3 stopped with DRT-0255 at
  macro pins that stood off the routing tracks; with every macro pin on the M4 and M5 tracks, route-4's first
  iteration completed (runs/route-4.rst). With fill after routing and the router on 12 threads, that first
  iteration takes 1 h 13 min and leaves about 51,000 violations, most of them end-of-line keep-outs on M2
  (runs/route-5.rst). Route-6 routed grt-5's database with the router capped at two iterations
  (`ROUTE_END_ITERATION=1`) to reach routed views for the sign-off: 16,240 violations were left after 2 h 45
  min, gathered in the crowded middle of the core, where placement for wire length at a target density of 0.60
  had packed the logic while the east fifth of the core stayed empty (runs/route-6.rst). Wider global-routing
  margins on M2 and M3 did not help (runs/grt-4.rst), and a density of 0.50 for wire length alone lost 20 to 30
  ps of setup (runs/grt-1.rst). The flow now places routability- and timing-driven at 0.50: global routing
  needs 14% less wire (767,890 um), the densest 10 um bin holds 69% of cell area against 87%, and the last
  global-route repair ends at +9.5 ps setup and -1.1 ps hold (runs/grt-6.rst). Routed with the same cap
  (route-7), that database left 33,743 violations after the first iteration and 7,315 after the second, in
  1 h 57 min, against route-6's 51,692 and 16,240 (runs/route-7.rst). Over half of what remains is on M2, most
  of it the kit's M2 end-of-line keep-out between the access wires of two pins of one cell: in route-6, 3,519
  of 3,768 such markers lay inside one cell, and AO221x1, AO222x2 and OA222x2 drew 45% of them at 0.6 to 0.8
  a cell. The flow now keeps those cells out of synthesis and repair; its global routing met setup and hold in
  the third round, +24.0 and +3.6 ps (runs/grt-7.rst). Its first detailed-routing iteration left 29,094
  violations against route-7's 33,743, with 27% fewer M2 keep-out markers (8,169); M2 still holds 61% of
  them. Those markers now spread over the common cells (runs/grt-7.rst), so the next steps lie in the
  router: routing without a cap from the start of a session, since a second start on a routed database keeps
  the wires but replays the router's schedule from its first iteration (a probe on route-7's routing, stopped
  at 80% of that pass). 3,529 hold buffers remain (grt-7); in
  route-4 most of them drove scan SI pins, where chains stitched by location cross between gated and free
  branches of the tree (runs/grt-2.rst).
- Sign-off: `signoff run signoff/vle.toml` ran whole, both modes at every corner, on route-6's views (run
  so-3: routed with the router capped at two iterations, no routed ECO) and wrote `runs/signoff.csv`. 21 checks
  passed, among them gatesim, equiv, rtl, mutants, coverage, crossings, macros, grid, placement, power,
  parasitics, corners, sdc, constrained and exceptions. Seven failed, and each failed item stands in
  `signoff/pending` with its figure and cause: routing, drc and lvs on the capped routing's violations and
  shorts; slack (setup -37.3 ps at SS; hold -1.0 ps at SS and -0.35 ps at FF on scan SI pins, both modes) and
  electrical (362 pins over the slew limit at SS), which the routed ECO (not run on a routing with 16,240
  violations) is to repair; clocks, 603 clock pins over the 60 ps slew limit at TT behind the register file's
  clock gates, whose tree buffers route-6's clock tree stage had cut to BUFx4 (the flow now keeps the tree
  builder's buffers); and ir, 4.42% on VDD and 3.84% on VSS at the north FIFO macros at 99.9 mW, twice the power
  that the grid was sized for. The flow's grid now has three M5 straps of each net over every macro and M6
  and M7 straps at half their pitch; a probe with the sign-off's own drop script on route-6's layout read
  1.11% and 1.18% with it (runs/so-3.rst). The same views with the pending list read SIGNOFF OPEN: every failure is listed, nothing is signed off.
  On route-7's views, with the denser grid and the full gated trees, the sign-off's power, ir, clocks, slack
  and electrical checks (run with `--only`) found 1.11% and 1.18% of drop (pass), 50 clock pins over the TT
  slew limit (worst 80.9 ps) instead of 603, setup -39.0 ps over 70 endpoints, hold -0.8 ps at FF on one
  scan SI pin and 14 pins over the slew limit at FF; the pending list still describes route-6's views, the
  last whole run.
- Size: 80,305 placed cells (grt-5) against the planned 50,000. No pipe count reaches 50,000. Three pipes would
  come nearer (about 5,500 cells fewer) but can't meet 99 cycles per vertex (at least 101 steps), so the planned
  four pipes stay (runs/synth-2.rst). Clock tree, repair and hold buffers (3,917 of them) added about 8,300 cells
  to the 71,968 of the stitched netlist.
- Clock skew: the register-file clock gates are balanced only coarsely against the free branches, so the flops of
  `core_clk` spread over 83 ps at SS, with 398 ps of insertion delay (project clock report on grt-6's tree,
  global-route parasitics; 82 ps in grt-5, 94 ps in route-4).
- Mutant survivors: the bars are met, the first with no margin (26 of 30); four one-ulp faults in an FMA pipe and
  the SFU, which the unit benches catch and an 8-bit color rarely shows, still survive the top-level bench
  (runs/fn-3.rst).
- Accuracy: the half vector is formed as 2 + 2 Lz and Nz + N.L, which cancel when a light is nearly behind the
  vertex as seen from the eye; the model found a back-face specular error of up to 26 unorm8 steps there.
- Spot draws: with SPOT set the uniform program takes about 124 cycles per vertex at eight lights; the 99-cycle
  goal holds for point and directional lights.
- Not built yet: the hand-off views (LEF, Liberty) and the ECOs.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

Tools the project needs: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Yosys
with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, GNU make, g++ and Python 3. The ASAP7 platform is
read from `$FLOW_HOME`. Regenerating the point program's placement pattern (`model/template_search.py`) also needs
Z3; the committed pattern is used otherwise.

| command | what it does |
|---|---|
| `make test` | every check CI runs: model self-test, unit benches, the four-state reset run, the testbench, coverage and mutants through `signoff`, the flow through chain stitching with the early sign-off, the floorplan and scan check and the design targets |
| `make synth` ... `make final` | the flow, one stage a script, outputs in `build/flow` (stages in `flow/README.rst`) |
| `make signoff` | the flow from a clean checkout to GDS, then `signoff run signoff/vle.toml` and the project's own checks (`tests/signoff_all.sh`) |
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
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and the sign-off figures |
