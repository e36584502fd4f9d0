so-22: sign-off of route-12 after its second routed ECO
=======================================================

``SIGNOFF_CORES=8 tests/signoff_all.sh base`` of commit 53435b5 on the final database of route-12's second routed
ECO (scripts of commit 3f44574, route-12's record), 05:27 to 06:16 UTC on 25 December, beside the z3 search of
sched-3 and the bench runs of the workload streams. ``--record`` renewed the base's rows of ``signoff.csv``.

::

    FAIL  routing      4 of 6 items passed, 2364 s
            fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: _033845_ and inst:u_orf.g_slot[0].g_bank[4].g_register[0].g_present.value[19]_reg at 202.132 89.478 um, ...
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: _033845_ and inst:u_orf.g_slot[0].g_bank[4].g_register[0].g_present.value[19]_reg at 202.132 89.487 um
    figures: ... synth_cells=75287 ... wire_length_um=6.6326e+05 power_mw=99.245 period_ns=1.111 setup_slack_ns=0.037355 hold_slack_ns=0.003041 ...
    SIGNOFF FAIL vle (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

so-21's miss is gone: electrical passed (13 of 13), since the routed ECO gave the three scan flops SDFHx1 of SL.
Slack (setup +37.4 ps at SS, hold +3.0 ps at FF), clocks (typical clock slew at most 41.5 ps, at the swapped flop
``u_orf.g_slot[0].g_bank[4].g_register[0].g_present.value[19]_reg``), drc, lvs, equiv, gatesim, ir (1.18%, 8.28
mV on VSS) and power (99.25 mW) passed. The project's checks passed: scan shift and its bad input, the four-state
reset run, design metrics (SLVT 10.1% of 78,766 cells, utilization at the floorplan 47.7%, open as listed) and the
clock report (``core_clk`` flop skew 43.6 ps, insertion up to 383.1 ps at SS).

The new miss lies at that same flop. Between the two databases it went from SDFHx1 of L in R180 to SDFHx1 of SL in
MX, at the same place: the routed ECO counted a threshold-voltage swap as a resized cell, left it free in
legalization, and the legalizer mirrored it. Its own nets were routed again, but the held net ``_033845_`` keeps an
M2 wire over the cell, which now breaks the end-of-line keep-out and the spacing of the flop's M2 pins. The
routed ECO's checker (``flow/eco_check.tcl``) counts only markers between a routed and a held net, and this one is
between a held net and a cell, so the stage ended clean. The L and SL layouts of the cell are the same but for
their threshold-voltage layers (the kit's LEF), so a swap needs no move and no new wire.

Fixes, neither yet run in a routed ECO:

- The base's routed ECO keeps a threshold-voltage swap locked in place with its wires, as the revisions' routed
  ECO already did (``flow/route_eco.tcl``).
- The checker also keeps a marker between a held net and a cell whose every signal pin lies on a routed net, that
  is a cell that the change placed or resized, and writes it to a report of its own (``flow/eco_check.tcl``). The
  changed-net routing releases that held net for its next attempt, as it does for the router's own markers
  (``flow/eco_route.tcl``). Run alone on this final database with the stage's 78 routed nets (4 threads, 14 min
  47 s), the checker found the sign-off's 4 markers and no other::

      router's checker: 0 markers between routed and held nets, 4 between placed cells and held nets, 725 in all, in 22 windows of 30 um (880 s)

Other notes:

- The four-state reset run and the design metrics ran after the sign-off command. The schedule ROM of sched-3
  reached the work folder while they ran, so the four-state reset run read that RTL, not route-12's.
- This layout's RTL (hv-2) is superseded by sched-3's schedule ROM, so it will not be signed off. The next
  layout of the base is from commit 9ec4d56 or later.
