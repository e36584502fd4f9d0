route-10: the committed flow with the select registers' hold uncertainty
========================================================================

Run
---

``make`` of commit f639918 in a worktree and a folder of its own, from synthesis through global routing on 8
threads, then detailed routing on 12. It is the first routed run with the select registers' hold uncertainty in
the flow's repair (commit 1ccab86). Synthesis gave the same netlist as route-9's, byte for byte. The flow through
global routing ran beside the first start of reco-1 (12 threads of detailed routing), so its stage times are not
comparable to route-9's; detailed routing started alone.

=============  ========  ==============================================================================
stage          seconds   result
=============  ========  ==============================================================================
synth          172       the netlist of route-9
floorplan      79        die 255.42 x 128.79 um, the fixed outline
scan           14
gplace         961
stitch         65        8 chains, 5 x 1,793 and 2 x 1,792 on ``core_clk``, 188 on ``hclk``
place          165
cts            363       209 gate delay buffers, 1,278 hold buffers, setup +47.3 ps, hold +2.6 ps
route_global   674       three rounds: setup -80.4, +28.8 and +26.8 ps, hold -4.8, -0.0 and +3.1 ps; 224
                         and 17 hold buffers; overflow 0 in the routings that report it; 787,993 um
=============  ========  ==============================================================================

With the margins taken off, global routing reports +31.5 ps setup and +3.1 ps hold (route-9: +31.6 and -1.0
ps), and the issue select path keeps 220.5 ps (route-9: 222.8 ps) against the 120 ps it needs. The select
registers' scan paths, which route-9 left at -1.0 ps, now meet hold at global routing; the worst hold path is a
register-file write at +3.1 ps, and the AHB parameter value and address paths into a parameter RAM's write port,
which missed by up to 2.1 ps once route-9 was extracted, stand at +7.3 ps and above.

Detailed routing
----------------

Detailed routing started at 14:57 on 12 threads, alone.
