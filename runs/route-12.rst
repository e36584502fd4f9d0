route-12: the base design laid out from hv-2's RTL
==================================================

``make final`` on the RTL of commit ca03b70 (hv-2, 40 registers a slot). Synthesis through global routing ran in
the session before, with the stage scripts of commit 5a3f43f, and was stopped at the start of detailed routing;
this session's ``make final`` took it up from the stage stamps at 20:38 UTC. Detailed routing ran alone on the
machine but for two single-thread z3 searches (sched-2). The routed ECO ran with the scripts of commit 8a2c71e,
which time clock slew at typical (``flow/clock_slew_tt.tcl``). The final database was then signed off (so-21).

=============  ========  ================  ================================================================
stage          seconds   route-11 (s)      result
=============  ========  ================  ================================================================
synth          251       228               75,301 cells (75,287 standard cells and 14 macros)
floorplan      138       129               utilization 47.7% of the fixed core (taps included)
scan           23        21
gplace         1,410     1,196
stitch         95        60                seven chains of 1,847 and 1,848 flops on core_clk, 188 on hclk
place          207       172               74,434 cells after placement repair
cts            545       499               gate balancing: 209, 24 and 2 of 320 gates early in three rounds;
                                           1,224 hold buffers; 78,541 cells
route_global   870       1,130             two rounds: setup WNS -39.5 and +23.0 ps, hold WNS -4.8 and +0.1
                                           ps; no overflow (26.3% of the resources used); 819,345 um of wire;
                                           issue select path +304.0 ps; 78,735 cells
route          12,751    14,640            30,856, 5,723, 4,341, 114, 3, 1, 1 and 0 violations after
                                           iterations 0 to 7: detailed routing without a violation; 663,240 um
                                           of wire and 996,375 vias; router at 34.0 GB at most
route_eco      3,014     4,133             see below: 31 hold buffers, 62 nets routed alone in 3 attempts;
                                           setup +37.4 ps, hold +3.0 ps, 10 slew misses left (extracted)
final          322       429               setup WNS +37.4 ps at SS, hold WNS +3.0 ps at FF (extracted)
gds            21        30
=============  ========  ================  ================================================================

Detailed routing took 3 h 32 min on 12 threads with nothing else of size on the machine, against 4 h 04 min for
route-11 on a shared machine and 63 minutes for release 1.0's netlist (so-19). Its first iteration alone took about
45 minutes. Why the netlists since hv-1 route so much slower than release 1.0's was not traced.

Routed ECO
----------

Before the round, on the extracted routed database: setup WNS +37.4 ps, hold WNS -2.3 ps, and 10 slew misses at SS.
The typical clock slew (``reports/eco_clock_tt_0.txt``) was at most 39.6 ps over 13,457 clock pins, none over the
repair threshold of 54 ps, so no clock leaf was twinned; route-11's misses of 68.7 ps lay on register-file leaves
that this placement does not spread as far.

The round added 31 hold buffers and routed their 62 nets alone beside the held wiring (``flow/eco_route.tcl``):

=======  ======  ==================================  ======================================================
attempt  nets    markers (of them the checker's)     then
=======  ======  ==================================  ======================================================
1        62      9 (8) after 5 router iterations     1 held net released, 8 keep-outs added, 1 dropped
2        63      5 (5) after 5 router iterations     5 keep-outs added
3        63      0                                   done
=======  ======  ==================================  ======================================================

After it: setup WNS +37.4 ps, hold WNS +3.0 ps, and the same 10 slew misses at SS, 320.1 to 330.1 ps against the
Liberty limit of 320 (``reports/eco_electrical_1.txt``, excerpt)::

    u_orf.g_slot[0].g_bank[4].g_register[0].g_present.value[9]_reg/SI  320.00  330.13  -10.13 (VIOLATED)
    u_orf.g_slot[3].g_bank[4].g_register[0].g_present.value[19]_reg/SI  320.00  322.05   -2.05 (VIOLATED)
    _094925_/B1                           320.00  321.20   -1.20 (VIOLATED)
    u_orf.g_slot[1].g_bank[4].g_register[6].g_present.value[7]_reg/SI  320.00  320.09   -0.09 (VIOLATED)

They lie on three nets of 2, 2 and 6 loads, each driven by an SDFHx1 scan flop of L (the QN of a register-file
flop into the next flop's scan input, and ``u_orf.port_value[110]_reg`` into six loads). The base's repair split a
slow net into groups of nearby loads and had nothing for a net with too few loads, so the three stayed. Commit
3f44574 gives such a net's driver the SL cell of its footprint, or the next drive where it is SL already, as the
revisions' repair did; that repair has not run on this database yet, and the stage's input hash changed with it, so
``make final`` runs the routed ECO and the final stage again.

Stage summary (``reports/eco_summary.txt``)::

    rounds 1, setup WNS 37.4 ps, hold WNS 3.0 ps, electrical violations 10 (extracted), router violations 0
    typical clock slew: clock pins 13457, worst 39.6 ps, over 60 ps 0, 0 nets from the repair threshold

Picture: ``img/route-12.png`` (the final stage's layout picture, supply nets hidden).

The routed ECO again, with commit 3f44574
-----------------------------------------

``make final`` started the stage again from ``5_route.odb`` at 01:39 on 24 December, and was stopped in its third
routing attempt when that session's work had to land. It ran whole from 03:38 on 25 December (5,796 s, then final
454 s and gds 31 s), with the scripts of commit 3f44574 and the z3 search of sched-3 beside it. Its round swapped
the three scan flops to SDFHx1 of SL (``u_orf.g_slot[0].g_bank[4].g_register[0].g_present.value[19]_reg``,
``u_orf.g_slot[3].g_bank[4].g_register[0].g_present.value[6]_reg`` and ``u_orf.port_value[110]_reg``) and added the
31 hold buffers: 34 new or resized cells, 77 nets changed. Their routing alone beside the held wiring:

=======  ======  ==================================  ======================================================
attempt  nets    markers (of them the checker's)     then
=======  ======  ==================================  ======================================================
1        77      10 (9) after 5 router iterations    1 held net released, 9 keep-outs added, 1 dropped
2        78      4 (4) after 5 router iterations     4 keep-outs added
3        78      3 (3) after 5 router iterations     3 keep-outs added
4        78      0, uncapped                         done
=======  ======  ==================================  ======================================================

The markers of attempts 2 and 3 were corner spacing on M3 between the leaf clock net of slot 3's bank 4 register 0,
routed again because its flop was swapped, and held nets beside it. Stage summary::

    rounds 1, setup WNS 37.4 ps, hold WNS 3.0 ps, electrical violations 0 (extracted), router violations 0
    typical clock slew: clock pins 13457, worst 41.5 ps, over 60 ps 0, 0 nets from the repair threshold

The slew misses are gone. The sign-off of this database (so-22) failed on 4 routing markers at one swapped flop,
which the legalizer had mirrored: a held M2 wire over it broke the end-of-line keep-out. The base's routed ECO now
keeps a threshold-voltage swap in place with its wires (so-22). Picture: ``img/route-12-eco2.png``.
