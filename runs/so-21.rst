so-21: sign-off of route-12, the base laid out from hv-2's RTL
==============================================================

``SIGNOFF_CORES=14 tests/signoff_all.sh base`` of commit 3f44574 on route-12's final database (routed ECO of
commit 8a2c71e's scripts), 01:10 to 01:42 UTC, nothing else running. ``--record`` renewed the base's rows of
``signoff.csv``.

::

    FAIL  electrical   11 of 13 items passed, 667 s
            fail slew/func/SS: 10 pins over; worst u_orf.g_slot[0].g_bank[4].g_register[0].g_present.value[9]_reg/SI 0.3301 ns (at most 0.32), u_orf.g_slot[3].g_bank[4].g_register[0].g_present.value[19]_reg/SI 0.322 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst u_orf.g_slot[0].g_bank[4].g_register[0].g_present.value[9]_reg/SI 0.3301 ns (at most 0.32), u_orf.g_slot[3].g_bank[4].g_register[0].g_present.value[19]_reg/SI 0.322 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed, 1366 s
    figures: bench_vertex_cycles_8l=94 bench_workload_from_ns=15468 bench_workload_to_ns=27883 bench_vertex_cycles_8l_spot=123 synth_cells=75287 die_area_um2=32896 core_area_um2=32070 cell_area_um2=11851 wire_length_um=6.6325e+05 power_mw=99.244 period_ns=1.111 setup_slack_ns=0.037355 hold_slack_ns=0.003041 timed_endpoints=55510 exceptions=23 excepted_endpoints=828 max_delays_ns=1.111
    SIGNOFF FAIL vle (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them bench, coverage, mutants, equiv, rtl, gatesim, lvs, drc, routing, slack
(setup +37.4 ps at SS, hold +3.0 ps at FF), clocks (route-11's miss of clock slew at typical is gone: the routed
ECO's own timing at typical gave at most 39.6 ps), ir (1.18%, 8.28 mV on VSS) and power (99.24 mW). The project's
checks passed: scan shift and its bad input, four-state reset, design metrics (SLVT 10.1% of 78,766 cells;
utilization at the floorplan 47.7%, open as listed) and the clock report (``core_clk`` flop skew 43.6 ps,
insertion up to 383.1 ps at SS).

The miss: the 10 slew misses that route-12's routed ECO left, on three nets of 2 to 6 loads driven by SDFHx1 scan
flops of L (route-12). The sign-off's figures are the flow's own, 320.1 to 330.1 ps against the Liberty limit of
320 ps at SS, in both modes. The base is not signed off. Commit 3f44574 swaps such a driver to SL in its footprint;
``make final`` started the routed ECO again with it at 01:39; it was in its third routing attempt when the work
landed (route-12), and no sign-off has run on it.
