route-14: the base laid out again from the present RTL, through detailed routing; the routed ECO left markers
=============================================================================================================

``make final`` on a new machine with an empty build folder, from 21:39 UTC on 25 December, on the RTL of commit
04a3660 (that of b648511 with comments added in the core control and the AHB slave) and the flow of commit
bcfff2f. The eco_a and eco_b syntheses ran beside synthesis, and CI of commit 04a3660 beside placement and the clock
tree; detailed routing and the routed ECO ran alone.

=============  ========  ================  ================================================================
stage          seconds   route-13 (s)      result
=============  ========  ================  ================================================================
synth          141       250               73,869 cells (73,855 standard cells and 14 macros), as route-13
floorplan      89        111               utilization 47.1% of the fixed core
scan           15        19
gplace         798       1,111
stitch         37        84
place          138       191
cts            266       424
route_global   539       840               three rounds: setup WNS -68.7, -15.5 and +6.9 ps, hold WNS -1.8,
                                           +2.6 and +4.1 ps (with the repair margins), no overflow (25.22% of
                                           the resources used), 787,325 um of wire, issue select path +351.4
                                           ps: every figure as in route-13
route          6,085     not run           28,254, 4,255, 3,205, 69, 14, 8 and 0 violations after iterations
                                           0 to 6: detailed routing without a violation; 634,924 um of wire
                                           and 952,357 vias; router at 33.3 GB at most, 1 h 36 min
route_eco      about     not run           failed twice (48 and 54 minutes), below: 9 markers left
               3,000
=============  ========  ================  ================================================================

The machine is faster than pace-1's: synthesis took 141 s against 250 s, detailed routing 1 h 41 min against
route-12's 3 h 32 min on 12 threads. Every stage up to global routing gave route-13's figures, so the flow repeats
on this machine at its fixed thread counts. Picture of the routed database before the routed ECO:
``img/route-14.png`` (supply nets hidden).

Routed ECO
----------

Before the round, on the extracted routed database: setup WNS +17.5 ps, hold WNS -1.4 ps, and 44 slew, capacitance or fanout misses on three nets of 42, 51 and 62 loads. The typical clock slew was
at most 38.9 ps over 13,460 clock pins, none from the repair threshold. The round split the three nets into four
groups each and added 23 hold buffers: 35 new or resized cells and 60 changed nets, routed alone beside the held
wiring (``flow/eco_route.tcl``, scripts of commit bcfff2f). The checker's markers between held nets and placed
cells (``eco_check.rpt.cells``, commit bcfff2f) released held nets in the first two attempts, as intended:

=======  ======  ==================================  ======================================================
attempt  nets    markers (of them the checker's)     then
=======  ======  ==================================  ======================================================
1        60      35 (31) after 5 router iterations   3 held nets released, 31 keep-outs added, 3 dropped
2        63      11 (5) after 5 router iterations    2 held nets released, 5 keep-outs added, 2 dropped
3        65      10 (5) after 5 router iterations    5 keep-outs added
4        65      12 (3), uncapped                    stage failed
=======  ======  ==================================  ======================================================

The router's own markers in attempts 3 and 4 were shorts and end-of-line keep-out misses against obstructions, that
is against the keep-outs that earlier checker markers had become (``reports/eco_drc.rpt``, excerpt)::

    violation type: Short
        srcs: obstruction:  net:_002148_
        bbox = (161.6300, 44.4240) - (161.6320, 44.4260) on Layer M2
    violation type: Corner Spacing
        srcs: net:_002148_ net:clknet_0_u_orf.g_slot\[1\].g_bank\[3\].g_register\[0\].g_present.gated_clk
        bbox = (161.6270, 44.4060) - (161.6300, 44.4240) on Layer M2

The changed net ``_002148_`` reaches a pin beside a gated clock leaf's held wire; each attempt's checker found
corner spacing to that wire, the keep-out made of it sat where the net must pass, the flow released no clock net,
and the router shorted the keep-out. Commit 3268499 drops a keep-out that the router's own markers touch and
releases the held nets of the marker that made it, clock leaves included. The stage ran again with it:

=======  ======  ==================================  ======================================================
attempt  nets    markers (of them the checker's)     then
=======  ======  ==================================  ======================================================
1        60      35 (31) after 5 router iterations   as before
2        63      11 (5) after 5 router iterations    3 held nets released (the clock leaf among them), 5
                                                     keep-outs added, 1 dropped where the router's markers
                                                     touched it and 2 with released nets
3        66      15 (12) after 5 router iterations   1 held net released, 12 keep-outs added, 1 dropped
                                                     where touched and 2 with released nets
4        67      9 (6), uncapped                     stage failed
=======  ======  ==================================  ======================================================

The clock leaf's markers went, but a net released in attempt 2 (``_033459_``) was routed into corner spacing with
five held nets, ``core_clk`` among them, and the router's 3 markers in the last attempt lay against one of the
keep-outs so made. Timing after the round was the same in both runs: setup WNS +37.4 ps, hold WNS +3.1 ps, no
electrical miss (extracted), typical clock slew at most 38.9 ps (``reports/eco_summary.txt``)::

    rounds 1, setup WNS 37.4 ps, hold WNS 3.1 ps, electrical violations 0 (extracted), router violations 9
    typical clock slew: clock pins 13460, worst 38.9 ps, over 60 ps 0, 0 nets from the repair threshold

So the four attempts of changed-net routing do not converge on this change. Commit 3268499 therefore also gives the
base's routed ECO the fallback that the revisions' routed ECO has: where the attempts leave markers or the router
stops, every signal net is routed again along its guides (``flow/eco_reroute.tcl``) from the database before the
last attempt. That fallback has not run in the stage; ``make final`` starts the routed ECO again from
``5_route.odb``, and at this run's pace the four attempts and a whole-block routing take about 2.5 h.

Not run: the final stage and the sign-off of this layout.

Probe: the fallback's whole-block routing
-----------------------------------------

To see whether the fallback converges on this change, ``flow/eco_reroute.tcl`` ran by hand, outside the stage, on
the second run's database from before its last attempt (``eco_preroute.odb``, 67 nets without wires), in a folder of
its own, from 01:48 UTC, with nothing else of size on the machine: every signal net lost its wires and was routed again along its
guides on 12 threads. The router left 28,534, 4,309, 3,092, 72, 3, 3 and 0 violations after iterations 0 to 6, in
1 h 22 min of routing (84.7 minutes with the set-up), at 32.2 GB at most, with no net left unrouted, as the base's own
detailed routing had converged. Its database is not used: the
stage makes its own, and the extraction, timing and final stage did not run on it.
