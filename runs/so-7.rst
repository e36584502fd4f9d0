so-7: the whole sign-off after the routed ECO's split (reco-2)
===============================================================

Run
---

``tests/signoff_all.sh base`` (the recipe of ``make signoff_base``) on ``build/flow`` holding route-10's folder
after reco-2, with the pending list emptied, since the flow's extracted timing showed no slew miss any more:
``signoff run signoff/vle.toml --record`` on 7 cores beside the ECO stage of eco_a (8 threads), then the
project's checks on the final database. 25.1 minutes in all. A first start of the same run was stopped after 16
minutes, because ``make`` was about to rebuild the base's final views that it read (the routing step's scripts
had changed).

Verdict
-------

::

   SIGNOFF FAIL vle (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slews that failed so-6 are gone: electrical passed (13 of 13 items) and slack passed (39 of 39), so with the
pending list empty every timing and electrical item met. drc, lvs, ir, power, clocks, equiv and gatesim passed.
Routing failed on eight markers of the router's checker, all between a net of the split and a held net:

::

   FAIL  routing      4 of 6 items passed, 1209 s
        fail rules/Corner_Spacing/M2: 3 in .../routing/violations.txt: _059609_ and eco1_split_net_211665 at 52.806 73.071 um, _064339_ and eco1_split_net_211665 at 58.776 80.055 um, eco1_split_net_211665 and net6124 at 58.776 80.019 um
        fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: _023636_ and eco1_split_net_011663 at 50.391 79.081 um, _059720_ and eco1_split_net_211665 at 57.051 76.781 um, _064836_ and eco1_split_net_211665 at 55.791 80.520 um and 2 more

The router had reported none. A probe of ``drt::check_drc`` on the routed database, over 14 x 16 um around the
split (11 s), found the same eight Corner Spacing markers: the router, routing beside the held nets' special
wiring, did not check corner spacing against it. The routing step now runs the router's checker over the
routed nets once every net has its own wire back, counts its markers on routed nets as the router's, and routes
the held nets that they name again in the next attempt (``flow/eco_drt.tcl``).

Figures (``runs/signoff.csv``): setup slack 0.0498 ns, hold slack 0.0008 ns, power 98.40 mW, wire length
636,623 um, cell area 11,504 um2, 53,942 timed endpoints.

The project's checks
--------------------

::

   PASS slvt_share 10.5% of 76704 cells are SLVT (logic cells and ties, no taps, filler or decap), bound 25%, SLVT area 7.7%
   PASS utilization 46.7% at the floorplan (cells, taps and macros over the core), plan 46% within 1.5 points
   PASS pin_sides 464 ports: vertex link on the north edge's west half, color link on its east half, both bit 0 westmost, 108 on the west edge
   PASS core_outline 253.260 x 126.630 um, width to height 2.0000, 2:1 with the long edge north within 2%
   PASS die_outline 255.420 x 128.790 um, width to height 1.9832, 2:1 with the long edge north within 2%
   PASS scan_shift, PASS scan_shift_bad_input (failed as it must), PASS reset_four_state, PASS clock_report

Clock report (extracted, no derate): ``core_clk`` flop skew 42.2 ps and insertion 384.2 ps at SS, 28.2 and 231.9
ps at FF; ``hclk`` flop skew 21.9 ps at SS, 13.4 ps at FF, as in so-6.
