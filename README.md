# Wickenburg-VLE vertex lighting engine

`vle` is the vertex lighting engine of a display GPU for avionics and automotive cluster displays. It runs OpenGL SC
fixed-function lighting for up to eight point, directional or spot lights per vertex, with two-sided color and
separate specular, in a 24-bit internal float. Vertices arrive on a 224-bit valid/ready link, and front and back
primary and secondary colors leave in order on a 128-bit link. Light and material state comes in over an AHB-Lite
slave at 400 MHz, in two versions so that the next draw can be loaded while the current one is lit. The block is one
flat level in ASAP7, with 14 SRAM macros, built for a 900 MHz core clock.

![Placed layout](runs/img/place.png)

## Targets and measured figures

Figures come from the runs named in the last column (records in `runs/`): place-1 on the RTL of commit dd58beb
and the flow of commit 2a40bb2, and the testbench figures on commit 4aee682. Neither the RTL nor the flow has
changed since. Timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% derates and the
locked uncertainty, on the placed design with ideal clocks and placement parasitics. Nothing has been routed or
signed off yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz, setup slack of the placed design no worse than -55 ps | +27.3 ps, TNS 0 | place-1 |
| fabric clock | 400 MHz, crossings bounded to 1.111 ns | +119 ps on the parameter RAM write bound, +909 ps on hclk paths | place-1 |
| issue select slack kept for round robin | at least 120 ps | 168.8 ps | place-1 |
| hold at FF | no negative slack | -17.8 ps before hold repair (no clock tree yet) | place-1, open |
| throughput, eight point lights, two-sided | at most 99 core cycles a vertex | 95 (`FIGURE vertex_cycles_8l`) | bench workload |
| color error against double precision | as the reference paper, section 3.4 | at most 1 unorm8 step up to exponent 50, 6 at 128 (a back-face case reaches 26, see Status) | model |
| size | about 50,000 placed cells, 14 macros | 72,782 placed cells, 14 macros | place-1 |
| utilization at floorplan | 46% | 46.4% (47.3% after placement) | place-1 |
| outline | 2:1 rectangle, long edge north | core 252.8 x 126.4 um | place-1 |
| pins | vertex link north-west, color link north-east, the rest west | all 464 ports on their edges, in order | place-1 |
| SLVT share | at most 25% of cells | 17.6% | place-1 |
| signal layers | M1 to M7 | global route on M2 to M7, no overflow | place-1 |
| static IR drop | 3% per rail | not analysed (about 1.5% by hand) | open |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, control passed | fn-2 |
| sign-off | SIGNOFF PASS in both modes at every corner | not run: no routed design yet | open |

## Status

Closed: the specification, interface and review table; the bit-exact model and the schedule generator; the full
RTL at NUM_PIPES = 4; the self-checking testbench (all eleven runs pass in `signoff run --only lock,design,bench`);
the constraints of both modes; the flow to detailed placement with the placed-timing goal met; the early sign-off
and the floorplan check in CI; mutants at their bars.

Open, each with its reason:

- Mutant survivors: the bars are met (26 of 30, and the control draw), but four one-ulp faults in an FMA pipe and
  the SFU, which the unit benches catch and an 8-bit color rarely shows, and two sequencer faults still survive the
  top-level bench (runs/fn-2.rst).
- Size: 72,782 placed cells against the planned 50,000. No pipe count reaches 50,000. Three pipes would come nearer
  (about 5,500 cells fewer) but can't meet 99 cycles per vertex (at least 101 steps), so the planned four pipes stay
  and the size estimate is corrected (runs/synth-2.rst). The register file, 8 slots of 38 registers, is about
  28,000 cells of it.
- Accuracy: the half vector is formed as 2 + 2 Lz and Nz + N.L, which cancel when a light is nearly behind the
  vertex as seen from the eye; the model found a back-face specular error of up to 26 unorm8 steps there.
- Spot draws: with SPOT set the uniform program takes about 124 cycles per vertex at eight lights; the 99-cycle
  goal holds for point and directional lights.
- Not built yet: clock trees, hold repair, scan chain stitching (the floorplan check prints the chains as left out),
  routing, GDS, the power and IR-drop analysis, the four-state reset simulation, coverage in CI and the whole
  sign-off run.

## Building and testing

Tools the project needs: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), Yosys
with read_slang, OpenROAD, Verilator, GNU make, g++ and Python 3. The ASAP7 platform is read from `$FLOW_HOME`.
Regenerating the point program's placement pattern (`model/template_search.py`) also needs Z3; the committed
pattern is used otherwise.

| command | what it does |
|---|---|
| `make test` | every check CI runs: model self-test, unit benches, the testbench and mutants through `signoff`, the flow through global placement with the early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow, one stage a script, outputs in `build/flow` |
| `signoff run signoff/vle.toml --only lock,design,bench` | the testbench on the RTL |
| `make model_tables` | regenerates the schedule ROM, the SFU tables and the bench cases from their generators |

`build/` is a scratch folder; a clean checkout rebuilds everything in it.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vle_sched_pkg.sv`, `vle_sched_rom.sv` and `vle_sfu_rom.sv` are generated by `model/` |
| `rtl/models/` | simulation models of the SRAM macros, written from their LEF and Liberty pins |
| `tb/` | the self-checking testbench |
| `model/` | FP24 reference, schedule generator, sequencer and datapath models, case generator |
| `tests/` | unit benches, smoke bench, the bench's cases and the CI script |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pin order |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table and run records |
