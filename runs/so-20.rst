so-20: sign-off of route-11, the base laid out from the new operation list
==========================================================================

``SIGNOFF_CORES=14 tests/signoff_all.sh base`` of commit 5a3f43f on route-11's final database, 08:17 to about
09:30 UTC, nothing else running (eco_a's ECO stage had been stopped, below). ``--record`` renewed the base's rows
of ``signoff.csv``.

::

    FAIL  clocks       14 of 16 items passed, 1706 s
            fail slew/func/TT: 68.694 ps (at most 60), u_orf.g_slot[2].g_bank[2].g_register[7].g_present.value[1]_reg/CLK; 13 of 13331 pins over
            fail slew/shift/TT: 68.694 ps (at most 60), u_orf.g_slot[2].g_bank[2].g_register[7].g_present.value[1]_reg/CLK; 13 of 13331 pins over
    figures: bench_vertex_cycles_8l=95 synth_cells=75709 cell_area_um2=11982 wire_length_um=6.9208e+05 power_mw=98.88
             setup_slack_ns=0.035304 hold_slack_ns=0.003173 timed_endpoints=56308
    SIGNOFF FAIL vle (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them bench, equiv, rtl, gatesim, lvs, drc, routing, electrical, slack (setup
+35.3 ps at SS, hold +3.2 ps at FF), ir and power (98.88 mW). The mutants check left survivors 7 and 96, as in
fn-8. The project's checks passed: scan shift and its bad input, four-state reset, design metrics (SLVT 9.9% of
79,687 cells; utilization at the floorplan 47.9%, open as listed) and the clock report (``core_clk`` flop skew
51.4 ps, insertion up to 403.8 ps at SS).

The miss: 13 clock pins of one register's flops in the register file have a clock slew of 68.7 ps at TT against
the limit of 60. The flow's clock tree, its repair and its reports judge slew at SS and FF only, and the routed ECO
leaves clock nets as built. The cause in the tree (the gated leaf's driver and load) was not traced before the
work had to land, and no repair has run; the layout is not signed off.

eco_a's ECO stage
-----------------

``make build/rev/eco_a/flow/5_2_eco.odb`` started at 06:57 on route-11's final database. It placed the patch and
routed the whole block again along its guides (888 changed nets, routing mode whole). The router's first
iteration took about 40 minutes and left 32,034 violations, and its second was at 40% after 22 minutes, the pace
of route-11's detailed routing (42 and 71 minutes for its first two iterations, 4 h 04 min in all), where so-19's
routing of release 1.0's netlist took 60.5 minutes in all. At that pace the stage would have ended after the
session's work had to land, and it left no room for the base's sign-off (router 32 GB, sign-off 17 GB, 47 GB in
the machine), so it was stopped at 08:16. Why the new netlist routes about four times slower was not traced: its
global routing has 849,566 um of wire against about 764,000 in release 1.0's grt-7, and its densest 10 um bin
(``make density`` on route-11's global routing database) holds 63.1% cell area and the bin with the most pins
1,575, against grt-7's 72.1% and 1,531.
