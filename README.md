# Wickenburg-VLE vertex lighting engine

`vle` is the vertex lighting engine of a display GPU for avionics and automotive cluster displays. It runs OpenGL SC
fixed-function lighting for up to eight point, directional or spot lights per vertex, with two-sided color and
separate specular, in a 24-bit internal float. Vertices arrive on a 224-bit valid/ready link, and front and back
primary and secondary colors leave in order on a 128-bit link. Light and material state comes in over an AHB-Lite
slave at 400 MHz, in two versions so that the next draw can be loaded while the current one is lit. The block is one
flat level in ASAP7, with 14 SRAM macros, built for a 900 MHz core clock.

![Layout after detailed routing without violations, run route-9, supply nets hidden](runs/img/route-9.png)

## Targets and measured figures

Figures come from the runs named in the last column (records in `runs/`). The design figures are those of
route-9, built by the flow of commit 60afb26 (routed ECO and final stages of commit 8a657ab) from the RTL of
commit dd58beb, which is also the RTL freeze, and of so-4, the whole sign-off run on route-9's views, unless a
row names another run. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for
hold, with scan flops, clock gates, 5% derates, the locked uncertainty and propagated clocks, on the flow's own
extraction where the row says so. The base design is not signed off: the routed ECO has not yet repaired the
last hold and slew misses (Status).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz at sign-off, both modes, every corner | +19.0 ps setup at SS on the extracted routed design, `u_seq.read_pc` into the register file's select registers | route-9 |
| hold | no negative slack at FF | -2.1 ps at FF on the extracted routed design (AHB parameter address into a parameter RAM), TNS -5.7 ps; the routed ECO's repair round did not finish its routing (reco-1). route-10, with the select registers' hold uncertainty in the flow, meets hold at global routing (+3.1 ps) and has those RAM paths at +7.3 ps and above | route-9, reco-1, route-10, open |
| fabric clock and crossings | 400 MHz, crossings bounded to 1.111 ns | every path between the clocks bounded; crossings check passed | so-1 |
| issue select slack kept for round robin | at least 120 ps | 222.8 ps at global routing | route-9 |
| throughput, eight point lights, two-sided | at most 99 core cycles a vertex | 95 (`FIGURE vertex_cycles_8l`); 89 on the ECO revisions | fn-4, fn-5 |
| color error against double precision | as the reference paper, section 3.4 | at most 1 unorm8 step up to exponent 50, 6 at 128 (a back-face case reaches 26, see Status) | model |
| size | about 50,000 placed cells, 14 macros, corrected to the measured count | 76,695 placed cells after clock trees and repair, 14 macros; four pipes are the fewest that meet 99 cycles a vertex | route-9, synth-2 |
| utilization at floorplan | 46% | 46.7% of the fixed core | route-9 |
| outline | 2:1 rectangle, long edge north, die at most 32,896 um2 | core 253.26 x 126.63 um (2.000), die 255.42 x 128.79 um (32,896 um2), fixed by the floorplan | route-9 |
| pins | vertex link north-west, color link north-east, the rest west | all 464 ports on their edges, in order | route-9 |
| SLVT share | at most 25% of cells | 10.4% | route-9 |
| signal layers | M1 to M7 | global routing on M2 to M7 (clocks on M4 to M7) without overflow; detailed routing without violations in 1 h 44.5 min on 12 threads | route-9 |
| clock skew | balanced branches | 41.7 ps over the flops of `core_clk` with 384.9 ps of insertion at SS on the extracted routed design (project clock report, no derate); 33.3 ps at the clock tree stage against 83.9 ps before the gate balancing | route-9, grt-8 |
| scan | eight chains, seven on core_clk and one on hclk | 5 x 1,793 and 2 x 1,792 flops on core_clk, 188 on hclk, a clock gate's flops together | route-9 |
| power | from the workload run | 98.4 mW at TT over the sustained stream's window, macros at the locked figures | so-4 |
| static IR drop | 3% per rail | within 3% on both rails (the sign-off's ir check, route-9's views); 1.11% on VDD and 1.18% on VSS on route-7's views | so-4, route-7 |
| coverage | 90% of lines and of branches | 100% and 100%, two written exclusions, on every revision | fn-3, fn-5 |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 18 of 20 on base, eco_a and eco_b | fn-4, fn-5 |
| RTL equivalence | netlist equal to the RTL | rtl and equiv passed, gatesim on the final netlist too | so-4 |
| sign-off | SIGNOFF PASS in both modes at every corner | whole run on route-9's views: SIGNOFF FAIL, 21 checks pass (clocks' slew, ir, power, equiv, gatesim, mutants, coverage among them); routing, drc and lvs then failed on the router's patches, which the routed ECO stage had dropped, and pass on the database as the router wrote it (so-5); slack fails on hold at FF (-2.1 ps) and electrical on 39 slews at SS; both misses are in `signoff/pending` | so-4, so-5, open |

## Status

RTL freeze: the RTL is frozen at commit dd58beb. The first pass through scan, clock trees and routing called for
no RTL change; every later RTL change cites the report, review finding or failing test behind it. The ECO
revisions change copies of it through patches.

Closed: the specification, interface and review table; the bit-exact model and the schedule generator; the full
RTL at NUM_PIPES = 4; the self-checking testbench with 100% line and branch coverage and mutants above their
bars on every revision; the four-state reset run; the constraints of both modes; synthesis whose netlist passes
the sign-off's RTL equivalence; the fixed outline; scan stitching with its shift simulation; the clock trees
with balanced gated branches; the flow through global routing with timing repaired there in rounds; detailed
routing without violations (route-9); the ECO revisions' specification, patches, model and tests (fn-5); the
hand-off view scripts and their readback; the integration notes.

Open, each with its reason:

- Routed ECO: route-9's extracted design misses hold by up to 2.1 ps at FF on four paths and has 46 pins over
  the slew limit at SS, all on two nets of 67 and 68 loads whose wire resistance the placement estimate leaves
  out. The stage now splits such nets itself (one buffer for each group of at most 20 nearby loads), repairs
  hold, and routes only the changed nets in detail (flow/eco_route.tcl), with a retry on DRT-1231. Three starts
  on route-9's database (run reco-1) did not converge: the router's first pass visits the whole block (about 20
  minutes on 12 threads, 35 GB) and left about 1,500 violations for 51 changed nets, then stopped with DRT-1231
  on an untouched scan enable pin 60 um from any change; its run again in the same session kept the first run's
  wires, and the violations fell by 2% in the next 7 minutes. Giving guides to the nets around the changed cells
  as well made it four times worse. The repair round is therefore off by default (`ROUTE_ECO_ROUNDS`), and the
  stage extracts and times. Open: a retry in a session of its own, and routing the changed nets with all other
  nets held as fixed special wires, so that the router does not work on the whole block.
- route-10, the committed flow with the select registers' hold uncertainty (commit 1ccab86), meets setup
  (+31.5 ps) and hold (+3.1 ps) at global routing with 220.5 ps on the issue select path; its detailed routing
  was running when this README was written (runs/route-10.rst).
- Sign-off: `signoff run signoff/vle.toml --record` ran whole on route-9's views (run so-4, 36 minutes on 10
  cores) and wrote `runs/signoff.csv`: SIGNOFF FAIL. 21 checks passed, among them clocks (no clock pin over the
  slew limit now, where so-3 had 603), ir, power (98.4 mW), macros, placement, grid, equiv, gatesim, rtl,
  mutants, coverage, crossings, corners, parasitics, sdc and constrained. The routing check found markers that
  the router had not reported (21,989 M2 minimum-area markers, 6,734 M3 corner spacings and others), and the
  deck 17,255 V1 enclosures by M2 and 377 M2 corner spacings in its sampled windows, with 14 M2 shapes of the
  database missing from the GDS. The routed ECO stage had extracted the routed database and written it again,
  and extraction drops the router's patches. With the routed database kept as the router wrote it, routing, drc
  and lvs passed (run so-5), and the stage now extracts in a session of its own. Hold misses by 2.1 ps at FF
  and 39 pins are over the slew limit at SS, both waiting for the routed ECO; these are the only rows in
  `signoff/pending`. No whole run has been made with that list, so its verdict is not known.
- ECO layouts: the ECO stage (flow/eco.tcl) has run ECO A and ECO B through incremental global routing only.
  On a trial from route-9's final database, ECO A added 281 cells and moved 3 (upsized by repair), against 300,
  reused 217 of the 386 gates of the old select in place and removed the other 169, and ECO B added 16; the
  frozen check of eco_a passed on that trial, with the new flops, removed gates and moved cells as its written
  exceptions, whose names hold only for this base database. Its detailed routing has not finished: the
  router's first pass visits the whole block even for 988 nets (half of it in 28 minutes at 31 GB on 4 threads), so
  it could not run beside the base sign-off. Extraction, the final views, equivalence and the sign-off of eco_a
  and eco_b have not run. The select path's slack in eco_a was 133.1 ps on the global-routing estimate, close
  to the 120 ps kept for it. The ECO stage now shares the routed ECO's detailed routing step, so reco-1's
  findings hold for it too: with 988 changed nets its routing would take hours on the router as it is used now.
- Hand-off views: `make views` built the base views from route-9's final database and read them back without an
  error (run views-1, 20 minutes on 3 threads); they carry route-9's hold miss. The ECO revisions' views wait
  for their routed layouts.
- Mutant survivors: none of the 30 in the bench's draw survives on any revision; two of 20 control mutants do
  (fn-4).
- Accuracy: the half vector is formed as 2 + 2 Lz and Nz + N.L, which cancel when a light is nearly behind the
  vertex as seen from the eye; the model found a back-face specular error of up to 26 unorm8 steps there.
- Spot draws: with SPOT set the uniform program takes about 124 cycles per vertex at eight lights; the 99-cycle
  goal holds for point and directional lights.
- CI took 29 to 33 minutes in its last three runs here, beside other runs (58 beside a detailed routing
  before), against the 20 it aims at. Most of it is the flow through routability- and timing-driven global
  placement and chain stitching (`flow_stitch`), which a placement of 73,000 cells needs; the ECO lint and
  testbench add about one minute.

The design is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

Tools the project needs: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Yosys
with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, GNU make, g++ and Python 3. The ASAP7 platform is
read from `$FLOW_HOME`. Regenerating the point program's placement pattern (`model/template_search.py`) also needs
Z3; the committed pattern is used otherwise.

| command | what it does |
|---|---|
| `make test` | every check CI runs: model self-test, unit benches, the four-state reset run, the testbench, coverage and mutants through `signoff`, the ECO revisions' lint and testbench, the flow through chain stitching with the early sign-off, the floorplan and scan check and the design targets |
| `make synth` ... `make final` | the flow, one stage a script, outputs in `build/flow` (stages in `flow/README.rst`) |
| `make -j 2 signoff` | the base flow from a clean checkout to GDS, the ECO stages of eco_a and eco_b on it, and for each revision `signoff run signoff/vle_REVISION.toml --record` (7 cores) with the project's own checks (`tests/signoff_all.sh REVISION`); each revision's sign-off runs beside the next revision's ECO stage, and the target fails at the end if any revision failed. It has not yet run whole (Status). |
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
