# Wickenburg-VLE vertex lighting engine

`vle` is the vertex lighting engine of a display GPU for avionics and automotive cluster displays. It runs OpenGL SC
fixed-function lighting for up to eight point, directional or spot lights per vertex, with two-sided color and
separate specular, in a 24-bit internal float. Vertices arrive on a 224-bit valid/ready link, and front and back
primary and secondary colors leave in order on a 128-bit link. Light and material state comes in over an AHB-Lite
slave at 400 MHz, in two versions so that the next draw can be loaded while the current one is lit. The block is one
flat level in ASAP7, with 14 SRAM macros, built for a 900 MHz core clock.

![Layout after detailed routing capped at two iterations (16,240 violations left), run route-6, supply nets hidden](runs/img/route-6.png)

## Targets and measured figures

Figures come from the runs named in the last column (records in `runs/`). The design figures are those of
route-4, built by the flow of commit e860917 from the RTL of commit dd58beb, which is also the RTL freeze, or of
grt-5, the same design with the clock tree stage of commit ece5417, which the flow now uses, or of route-6, grt-5
routed with the router capped (routing stage of commit f117287). Timing is at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner (FF) for hold, with scan flops, clock gates, 5% derates and the locked
uncertainty and propagated clocks, from the flow's own extraction where the row says so and from global-route
parasitics otherwise. Detailed routing has not finished without violations, so nothing here is signed off, and
the sign-off has not run whole.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz at sign-off, both modes, every corner | -37.3 ps setup, TNS -244.6 ps, extracted from a routing with 16,240 violations and no routed ECO (+23.2 ps at the last global routing, grt-5) | route-6, open |
| hold | no negative slack at FF | -0.4 ps extracted, one endpoint, no routed ECO (+1.1 ps at the last global routing, grt-5) | route-6, open |
| fabric clock and crossings | 400 MHz, crossings bounded to 1.111 ns | every path between the clocks bounded; crossings check passed | so-1 |
| issue select slack kept for round robin | at least 120 ps | 168.8 ps at placement, not measured since | place-1 |
| throughput, eight point lights, two-sided | at most 99 core cycles a vertex | 95 (`FIGURE vertex_cycles_8l`) | fn-3 |
| color error against double precision | as the reference paper, section 3.4 | at most 1 unorm8 step up to exponent 50, 6 at 128 (a back-face case reaches 26, see Status) | model |
| size | about 50,000 placed cells, 14 macros | 80,305 placed cells after clock tree and repair, 14 macros | grt-5, open |
| utilization at floorplan | 46% | 46.4% | route-4 |
| outline | 2:1 rectangle, long edge north | core 253.26 x 126.63 um (2.000), die 255.42 x 128.79 um | route-4 |
| pins | vertex link north-west, color link north-east, the rest west | all 464 ports on their edges, in order | route-4 |
| SLVT share | at most 25% of cells | 15.5% after global routing | grt-5 |
| signal layers | M1 to M7 | global route on M2 to M7 without overflow; detailed routing capped at two iterations left 16,240 violations (2 h 45 min on 12 threads) | route-6, open |
| scan | eight chains, seven on core_clk and one on hclk | 5 x 1,793 and 2 x 1,792 flops on core_clk, 188 on hclk, stitched by location; shift simulation passed on the stitched netlist | route-4 |
| static IR drop | 3% per rail | not analysed (about 1.5% by hand) | open |
| coverage | 90% of lines and of branches | 100% and 100%, two written exclusions | fn-3 |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 18 of 20 | fn-3 |
| RTL equivalence | netlist equal to the RTL | rtl and equiv passed | so-1 |
| sign-off | SIGNOFF PASS in both modes at every corner | not run whole. On route-6's views: placement, grid, parasitics and corners pass; slack fails (setup -37.3 ps at SS, hold -1.0 ps on scan SI pins, both modes) and slew fails at SS (362 pins); the rest not run | route-6, so-2, open |

## Status

RTL freeze: the RTL is frozen at commit dd58beb. The first pass through scan, clock trees and routing called for
no RTL change; every later RTL change cites the report, review finding or failing test behind it.

Closed: the specification, interface and review table; the bit-exact model and the schedule generator; the full
RTL at NUM_PIPES = 4; the self-checking testbench with 100% line and branch coverage and mutants at their bars;
the four-state reset run; the constraints of both modes; synthesis whose netlist passes the sign-off's RTL
equivalence; scan stitching with its shift simulation; the clock trees with the macro clock pins on the register
tree; the floorplan with every macro pin on the routing tracks; the flow through global routing with timing
repaired there in rounds; the design-target and clock-tree scripts.

Open, each with its reason:

- Routing: detailed routing does not yet end within a working session. Routes 1 to 3 stopped with DRT-0255 at
  macro pins that stood off the routing tracks; with every macro pin on the M4 and M5 tracks, route-4's first
  iteration completed (runs/route-4.rst). With fill after routing and the router on 12 threads, that first
  iteration takes 1 h 13 min and leaves 50,705 violations, 27,607 of them on M2 (mostly end-of-line keep-outs)
  and 13,760 on M3, and the second iteration took over an hour for 40% of the die (runs/route-5.rst). Cell area
  reached 91% in the densest 10 um bin against 50% over the core. The register file's clock gates sat together
  there, each with a BUFx12 root and two BUFx12 branches for 24 flops; the clock tree stage now cuts those to
  BUFx4, which thinned the densest bin to 86.7% and met setup and hold at the last global routing (runs/grt-5.rst).
  Wider global-routing margins on M2 and M3 (0.6 and 0.5) did not remove overflow in those bins (runs/grt-4.rst);
  a placement density of 0.50 and chains kept together on each clock net also lost at global routing
  (runs/grt-1.rst to runs/grt-3.rst). 3,917 hold buffers remain, most on scan SI pins, where chains stitched by
  location cross between gated and free branches. Route-6 routed grt-5's database with the router capped at
  two iterations (`ROUTE_END_ITERATION=1`) to reach a routed database for the sign-off: 16,240 violations were
  left after 2 h 45 min, 64% of them in 30 of the 228 bins with any, and those are the bins with the most signal
  pins (about 18 a square micron) rather than the most cell area (runs/route-6.rst). Spreading pins at placement
  is the next step, then routing without a cap started at the beginning of a session.
- Sign-off: route-6's final stage wrote the database, DEF, netlist, SPEF and GDS of that routing, violations
  and all, and its extracted timing misses setup by 37.3 ps (AHB parameter register into the parameter RAMs) and
  hold by 0.4 ps; the sign-off's own timing on those views agrees (setup -37.3 ps at SS; hold -1.0 ps at SS and
  -0.35 ps at FF, on three scan SI pins, in both modes) and finds 362 pins over the 0.32 ns slew limit at SS. Its
  placement, grid, parasitics and corners checks passed there, and the scan shift simulation passed on the final
  netlist. The routed ECO stage (`flow/route_eco.tcl`) has not run: with 16,240 router violations each of
  its rounds would route them all again. The whole `signoff run signoff/vle.toml` in both modes, power and IR
  drop, the routing, macros, drc and lvs checks on routed views, `signoff/pending` and `runs/signoff.csv` are
  still to come. On route-4's global-route database (runs/so-2.rst) the final stage wrote its views up to
  extraction, which found no wires, and the sign-off's grid, placement, macros, drc (no marker outside the rules
  that stock blocks break), design, size, structure, crossings, equiv, bench and coverage checks passed; lvs
  failed only as a design without wires and fill must. gatesim, rtl and mutants were not run on that netlist.
- Size: 80,305 placed cells (grt-5) against the planned 50,000. No pipe count reaches 50,000. Three pipes would
  come nearer (about 5,500 cells fewer) but can't meet 99 cycles per vertex (at least 101 steps), so the planned
  four pipes stay (runs/synth-2.rst). Clock tree, repair and hold buffers (3,917 of them) added about 8,300 cells
  to the 71,968 of the stitched netlist.
- Clock skew: the register-file clock gates are balanced only coarsely against the free branches, so the flops of
  `core_clk` spread over 82 ps at SS (project clock report on grt-5's tree, global-route parasitics; 94 ps in
  route-4 before the gated trees' buffers were cut to BUFx4).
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
