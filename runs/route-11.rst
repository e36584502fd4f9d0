route-11: the base design laid out again from the new operation list
=====================================================================

``make final`` from an empty build folder on this session's machine, started at 22:22 on the RTL of commit
2f9705f (the half vector of hv-1, 41 registers a slot) with the flow of release 1.0, whose stage scripts no later
commit changed. The machine also ran the bench, coverage and mutants, two CI runs, the ECO revisions' syntheses
and the template searches of hv-1 beside it, so the stage times are longer than so-19's and say little about the
flow. Each stage's result repeats at its fixed thread count whatever ran beside it.

Commit be6a378 later rewrote the two look-back assertions of ``vle_orf`` as plain expressions. Synthesis ignores
assertions, and a separate synthesis of that RTL (``make synth`` into a folder of its own) gave a netlist byte for
byte equal to this run's ``1_synth.v``, so the layout stands for it. The synthesis stamp of the build folder was
then renewed by hand from that synthesis, so that ``make`` does not lay the block out a second time for the same
netlist; a clean checkout builds the same netlist from scratch.

=============  ========  ==============  ==================================================================
stage          seconds   so-19 (s)       result
=============  ========  ==============  ==================================================================
synth          228       113             75,723 cells (75,709 standard cells and 14 macros)
floorplan      129       57              utilization 47.9% of the fixed core (taps included)
scan           21        12
gplace         1,196     590
stitch         60        35
place          172       102             75,058 cells after placement repair
cts            499       193             1,360 hold buffers
route_global   1,130     397             four rounds: setup WNS -90.5, -2.9, -34.4 and +17.4 ps, hold WNS
                                         -15.7, -11.0, -6.0 and +0.2 ps; no overflow (27.5% of the
                                         resources used); issue select path +272.4 ps; 79,652 cells
route          14,640    3,794           31,738, 6,158, 5,082, 233, 40, 1 and 0 violations after iterations 0 to
                                         6: detailed routing without a violation, router at 35.1 GB at most
route_eco      4,133     668             see below: extracted setup WNS +35.3 ps, hold WNS -3.9 ps and 17
                                         slew, capacitance or fanout misses before it; 31 hold buffers and a
                                         43-load net split into 4 (35 new cells, 67 nets changed), routed
                                         alone beside the held wiring in 3 attempts; +35.3 ps, +3.2 ps and no
                                         electrical miss after it
final          429       207             setup WNS +35.3 ps at SS, hold WNS +3.2 ps at FF (extracted)
gds            30        13
=============  ========  ==============  ==================================================================

Figures
-------

Against release 1.0's rebuild (so-19: 28,806, 4,886, 3,720, 62, 11, 4, 4 and 0 violations), the router starts
from a few more violations and reaches none an iteration sooner, in 4 h 04 min on the shared machine. Global routing met
setup and hold after its fourth round of repair, as route-10 did, and the issue select path keeps 272.4 ps at
global routing against release 1.0's 220.5 ps.

The utilization at the floorplan, 47.9% of the fixed core (cells, taps and macros), is above the plan's 46% within
1.5 points. It stands in ``signoff/pending`` with its cause, and the floorplan check and the design metrics read it
as open (hv-1).

Routed ECO
----------

The stage first started at 03:17, after detailed routing, and was stopped when the session's work had to land.
The next session ran it from ``5_route.odb`` at 04:02 with the scripts of commit bd6bbbb. Its first round changed 35 cells and
67 nets, and their routing alone beside the held wiring of every other net (``flow/eco_route.tcl``) went:

=======  ======  ==================================  ======================================================
attempt  nets    markers (of them the checker's)     then
=======  ======  ==================================  ======================================================
1        67      8 (7) after 5 router iterations     1 held net released (router marker), 7 keep-outs
2        68      6 (4) after 5 router iterations     1 held net released, 4 keep-outs
3        69      3 (1) after 5 router iterations     ``sfu_wb_data[15]`` released, 1 keep-out
4        70      5 (0), uncapped, 64 iterations      stage failed: the routed ECO left 5 router violations
=======  ======  ==================================  ======================================================

Attempt 3's checker marker was a short on M2 between the changed net ``_003476_`` and the held net
``sfu_wb_data[15]``, at (73.687, 75.672) to (73.724, 75.690) um, and the same attempt's router markers released
that held net. The marker still became a keep-out, and the uncapped last attempt
could not route ``_003476_`` past it: it ended on 5 markers of ``_003476_`` against that keep-out and the two
that attempts 1 and 2 had left beside it (a short, a
metal spacing and three end-of-line keep-out markers, all inside the boxes). The keep-out held the routed net off a
wire that no longer existed. Commit 9c79c77 therefore makes each keep-out keep the names of the held nets that its
marker named, and drops it once any of them is released, since the router then spaces the two nets itself. The
stage's input hash changed with the script, so ``make final`` ran the routed ECO again from ``5_route.odb`` at
05:40:

=======  ======  ==================================  ======================================================
attempt  nets    markers (of them the checker's)     then
=======  ======  ==================================  ======================================================
1        67      8 (7) after 5 router iterations     1 held net released, 7 keep-outs added, 1 dropped
2        68      3 (3) after 5 router iterations     3 keep-outs added, none dropped
3        68      0 (0) after 5 router iterations     routed database kept
=======  ======  ==================================  ======================================================

The round's report line counts the one released net as "retried after DRT-1231"; the counter takes released nets
of both kinds, and no DRT-1231 occurred. Setup and hold after the round are +35.3 ps at SS and +3.2 ps at FF
(extracted), with no slew, capacitance or fanout miss. The final stage gave the same slack. The layout picture is
``img/route-11.png``.
