route-13: the base laid out from the present RTL, through global routing
=========================================================================

``make build/flow/5_1_grt.odb`` on the RTL of commit b648511 (sched-3's schedule ROM with ports-1's read ports),
with the flow of commit bcfff2f, from 06:42 UTC on 25 December, beside CI of b648511 and the ECO revisions' bench
runs. The stage scripts through global routing are those of route-12. Detailed routing did not start, since at
this machine's pace (pace-1) it takes about 3.5 h and would not have ended before the session's work had to land.

=============  ========  ================  ================================================================
stage          seconds   route-12 (s)      result
=============  ========  ================  ================================================================
synth          250       251               73,869 cells (73,855 standard cells and 14 macros), 13,140 flops
floorplan      111       138               utilization 47.1% of the fixed core (taps included)
scan           19        23
gplace         1,111     1,410
stitch         84        95                seven chains of 1,848 flops on core_clk, 188 on hclk
place          191       207               72,886 cells after placement repair
cts            424       545               gate balancing: 277, 6 and 0 of 320 gates early in three rounds;
                                           1,307 hold buffers; 77,105 cells
route_global   840       870               three rounds: setup WNS -68.7, -15.5 and +6.9 ps, hold WNS -1.8,
                                           +2.6 and +4.1 ps (with the repair margins); +52.3 and +4.1 ps
                                           without them; no overflow (25.2% of the resources used); 787,325
                                           um of wire; issue select path +351.4 ps
=============  ========  ================  ================================================================

Against route-12 the netlist has 1,432 fewer standard cells, global routing 32,020 um less wire, and the issue
select path, which eco_a's round robin lengthens, keeps 351.4 ps at SS where route-12 kept 304.0. A third repair
round ran because the second left -15.5 ps with the repair margins. Congestion map (the stage's global-routing
picture): ``img/route-13-congestion.png``, with the densest bins in the middle of the core between the two rows of
macros and left of them, and no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              721417        298440           41.37%             0 /  0 /  0
    M3              985727        402653           40.85%             0 /  0 /  0
    M4              769349        207319           26.95%             0 /  0 /  0
    Total          4320175       1089505           25.22%             0 /  0 /  0

The sign-off's early run on the global-routing database (``signoff run signoff/vle.toml --early
build/flow/5_1_grt.odb``, ideal clocks, no parasitics) passed all that it judges: lock, placement (taps), sdc,
constrained and exceptions, with 55,570 timed endpoints and 23 exceptions over 828 endpoints.

Not run: detailed routing, the routed ECO, the final stage and the sign-off. ``make final`` takes the layout up
from the stage stamps at detailed routing.
