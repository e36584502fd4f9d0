# Wickenburg-VLE vertex lighting engine

`vle` is the vertex lighting engine of a display GPU for avionics and automotive cluster displays. It runs OpenGL SC
fixed-function lighting for up to eight point, directional or spot lights per vertex, with two-sided color and
separate specular, in a 24-bit internal float. Vertices arrive on a 224-bit valid/ready link, and front and back
primary and secondary colors leave in order on a 128-bit link. Light and material state comes in over an AHB-Lite
slave at 400 MHz, in two versions so that the next draw can be loaded while the current one is lit. The block is one
flat level in ASAP7, with 14 SRAM macros, built for a 900 MHz core clock.

![Layout after the last global routing, run route-4, supply nets hidden](runs/img/route-4.png)

## Targets and measured figures

Figures come from the runs named in the last column (records in `runs/`). The design figures are those of
route-4, built by the flow of commit e860917 from the RTL of commit dd58beb, which is also the RTL freeze. Timing
is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with scan flops, clock
gates, 5% derates and the locked uncertainty, propagated clocks and global-route parasitics. Detailed routing has
not finished, so nothing here is signed off, and the sign-off's own timing, power, IR-drop, DRC and LVS checks
have not run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz at sign-off, both modes, every corner | +11.6 ps setup, TNS 0, at the last global routing; not extracted | route-4, open |
| hold | no negative slack at FF | -3.2 ps at the last global routing, left to the routed ECO | route-4, open |
| fabric clock and crossings | 400 MHz, crossings bounded to 1.111 ns | every path between the clocks bounded; crossings check passed | so-1 |
| issue select slack kept for round robin | at least 120 ps | 168.8 ps at placement, not measured since | place-1 |
| throughput, eight point lights, two-sided | at most 99 core cycles a vertex | 95 (`FIGURE vertex_cycles_8l`) | fn-3 |
| color error against double precision | as the reference paper, section 3.4 | at most 1 unorm8 step up to exponent 50, 6 at 128 (a back-face case reaches 26, see Status) | model |
| size | about 50,000 placed cells, 14 macros | 80,456 placed cells after clock tree and repair, 14 macros | route-4, open |
| utilization at floorplan | 46% | 46.4% | route-4 |
| outline | 2:1 rectangle, long edge north | core 253.26 x 126.63 um (2.000), die 255.42 x 128.79 um | route-4 |
| pins | vertex link north-west, color link north-east, the rest west | all 464 ports on their edges, in order | route-4 |
| SLVT share | at most 25% of cells | 15.4% after global routing | route-4 |
| signal layers | M1 to M7 | global route on M2 to M7 without overflow; detailed routing unfinished (50,753 violations after its first pass of two hours) | route-4, open |
| scan | eight chains, seven on core_clk and one on hclk | 5 x 1,793 and 2 x 1,792 flops on core_clk, 188 on hclk, stitched by location; shift simulation passed on the stitched netlist | route-4 |
| static IR drop | 3% per rail | not analysed (about 1.5% by hand) | open |
| coverage | 90% of lines and of branches | 100% and 100%, two written exclusions | fn-3 |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 18 of 20 | fn-3 |
| RTL equivalence | netlist equal to the RTL | rtl and equiv passed | so-1 |
| sign-off | SIGNOFF PASS in both modes at every corner | not run whole: no routed design | open |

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

- Routing and sign-off: routes 1 to 3 stopped with DRT-0255 (the router finds no path) at macro pins. The macros'
  M4 pins stood off the routing tracks, up to half a pitch, since the macros were placed on the site grid alone;
  the floorplan now puts every pin on the M4 and M5 tracks, and route-4's first detailed routing pass completed
  without DRT-0255 (runs/route-4.rst). That pass took two hours at 8 threads and left 50,753 violations, and the
  run was stopped in its second pass. Cell area reached 91% in the densest 10 um bin against 50% over the core
  (67.8% at most after placement). 3,174 of the 4,040 hold buffers sat on scan SI pins, since chains stitched by
  location cross between clock-gated and free branches at most links. Trials at global routing (runs/grt-1.rst
  to runs/grt-3.rst): a placement density of 0.50 spread the bins (69.5% at most after the clock trees) but left
  setup 21 ps short after the last global routing; chains kept together on each clock net cut the hold buffers
  at the clock trees from 2,018 to 262, but the longer chain wires worsened global routing, and the densest bin
  (north of a specular RAM) stayed near 88% without those buffers: there 36 of the register file's clock gates sit
  together, each with a BUFx12 root buffer of its gated tree beside it. The flow keeps the
  placement density of 0.60 and the chain order by location until a change is shown better at global routing.
  Until routing finishes there is no final database, DEF, GDS or SPEF, and the whole
  `signoff run signoff/vle.toml` in both modes, power and IR drop, the routed ECO stage and the scan shift
  simulation of the final netlist have not run. The checks that need no routed layout passed on route-2
  (runs/so-1.rst).
- Hold: the last global routing leaves -3.2 ps at FF before detailed routing, for the routed ECO stage
  (`flow/route_eco.tcl`, not run yet).
- Size: 80,456 placed cells (route-4) against the planned 50,000. No pipe count reaches 50,000. Three pipes would come
  nearer (about 5,500 cells fewer) but can't meet 99 cycles per vertex (at least 101 steps), so the planned four
  pipes stay (runs/synth-2.rst). Clock tree, repair and hold buffers (4,040 of them) added about 8,500 cells
  to the 71,968 of the stitched netlist.
- Clock skew: the register-file clock gates are balanced only coarsely against the free branches, so the flops of
  `core_clk` spread over 83 ps at SS (project clock report on route-2's tree, placement parasitics).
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
