eco-9 and so-17: eco_b's routed ECO and final stage, and ``make signoff`` of every revision
============================================================================================

Run
---

The build folder of rebuild-2 was still in place at the session's start, with the base's final database
(rebuild-2), eco_a's (eco-7) and eco_b's ECO stage database (eco-8). ``make OPENROAD=false YOSYS=false`` found
every stage of the base, eco_a and eco_b's ECO stage up to date for commit 912e067 (stamps hold the content of each
stage's inputs), so no stage was run again. The machine was that of rebuild-2: 15 cores, 47 GB.

eco-9: eco_b's routed ECO and final stage
-----------------------------------------

``make build/rev/eco_b/flow/6_final.gds`` of commit 912e067, from 03:15 to 03:45 UTC, on eco-8's database:

=============  ========  ===========================================================================================
stage          seconds   result
=============  ========  ===========================================================================================
route_eco      1,504     round 0: setup +20.4 ps, hold +1.6 ps, 7 slew, capacitance or fanout violations (extracted);
                         net ``net9381`` split into 4 groups of its 68 loads (4 new buffers, legalized 1.0 um at most
                         from where they were put, 5 nets changed); 76,992 nets kept their wires; the changed nets routed
                         alone beside the held wiring in 4 attempts; round 1: setup +20.4 ps, hold +1.6 ps, no
                         electrical violation
final          330       setup +20.4 ps at SS, hold +1.6 ps at FF (extracted)
gds            21
=============  ========  ===========================================================================================

The routed ECO's routing of its changed nets (``flow/eco_route.tcl``, 12 threads):

=======  ======  ===================================  ==========================================================
attempt  nets    markers (of them the checker's)      then
=======  ======  ===================================  ==========================================================
1        5       6 (5) after 5 router iterations      1 held net routed with them, 5 keep-outs
2        6       1 (1) after 5 router iterations      1 keep-out
3        6       1 (1) after 5 router iterations      1 keep-out
4        6       0 (0), uncapped                      routed database kept
=======  ======  ===================================  ==========================================================

The checker's markers of attempts 2 and 3 were both corner spacing on M3 between the split net
``eco1_split_net_211681`` and held wiring, each time at y = 91.421 um and one or two tracks further along than
the keep-out before it (keep-outs at x = 98.764, 98.836 and 98.872 um): the router moved the routed wire's end
only as far as the keep-out required, next to the line-end of the next held wire. The final layout picture is
``img/eco-9.png``; it differs from eco_a's (``img/eco-6.png``), since eco_b's ECO stage routed the whole block again
(eco-8).

so-17: ``make signoff`` of commit 912e067 over the built revisions
-------------------------------------------------------------------

``make signoff`` (SIGNOFF_CORES 7) of commit 912e067, from 03:15 to 04:36 UTC, with the build folder above: every
flow and ECO stage was up to date, so the goal signed off the three revisions in its order (base, then eco_a, then
eco_b), each with ``tests/signoff_all.sh``. eco_b's sign-off began once eco-9's final stage had ended. This is not
the rebuild from an empty build folder that the goal is meant to show in one session (README, Status). Beside it
ran eco-9 and, from 03:46, views-6 on 3 threads.

::

    SIGNOFF PASS vle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vle_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vle_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    base: all sign-off steps passed
    eco_a: all sign-off steps passed
    eco_b: all sign-off steps passed

Each revision's project checks (scan shift through every chain of the final netlist and its bad input, four-state
reset, design metrics, clock report) passed. The sign-offs took 25 (base), 28 (eco_a) and 28 minutes (eco_b).

eco_b's run (``signoff run signoff/vle_eco_b.toml --record -j 7``), excerpt::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 3 changes
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed   (drop/VDD 1.11 %, drop/VSS 1.18 %, at most 3)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed   (survivors 95 and 99, control, as on the other revisions)
    PASS  goals        3 of 3 items passed   (eco_instances 19, at most 300)
    figures: setup_slack_ns=0.02037 hold_slack_ns=0.001586 power_mw=97.1 eco_instances=19 synth_cells=73673
             cell_area_um2=11522 wire_length_um=6.4705e+05 bench_vertex_cycles_8l=89

eco_b's 19 ECO instances are the patch's 15 and the routed ECO's 4 buffers; none moved. The frozen check's
exceptions are eco_b's three new flops on existing clock leaves, written from eco-8's summary by
``eco/frozen_except.py``. The base's and eco_a's figures equal so-15's and so-16's, so their rows of
``signoff.csv`` did not change; eco_b's rows were added.
