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
route          5,480     0 violations after 1 h 25.8 min of routing on 12 threads, peak 33.8 GB, then fill
route_eco      132       extraction and timing only (the repair round is off by default, run reco-1)
final          224
gds            15
=============  ========  ==============================================================================

The stages from route_eco on ran from commit 9a25265, whose scripts for the earlier stages are those of f639918,
so make took the earlier stages from this run's folder by their content.

With the margins taken off, global routing reports +31.5 ps setup and +3.1 ps hold (route-9: +31.6 and -1.0
ps), and the issue select path keeps 220.5 ps (route-9: 222.8 ps) against the 120 ps it needs. The select
registers' scan paths, which route-9 left at -1.0 ps, now meet hold at global routing; the worst hold path is a
register-file write at +3.1 ps, and the AHB parameter value and address paths into a parameter RAM's write port,
which missed by up to 2.1 ps once route-9 was extracted, stand at +7.3 ps and above.

Detailed routing
----------------

Detailed routing ran on 12 threads, alone except for the views-1 build on 3 threads and a CI run.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0
     - 28,806
     - 22.7
   * - 1
     - 4,886
     - 29.7
   * - 2
     - 3,720
     - 21.2
   * - 3
     - 62
     - 9.3
   * - 4, 5, 6
     - 11, 4, 4
     - 1.4
   * - 7
     - 0
     - 1.3

The router followed route-9's course (28,529, 4,693, 3,780, 77, 4, 3, 3, 0) and finished 18.7 minutes sooner.

Extracted timing
----------------

::

   routed ECO round 0: setup WNS 49.7 ps, hold WNS 0.8 ps, 14 slew, capacitance or fanout violations (extracted)

Setup gains 30.7 ps on route-9 and hold is met at FF: the worst hold path is a register-file write at +0.8 ps.
The AHB parameter writes into the parameter RAMs, route-9's misses, no longer lead the hold report. The 14
electrical violations are slews at loads of net6987 again, the 67-load net of reco-1, now up to 325.9 ps against
320 ps (route-9: 397 ps).

.. image:: img/route-10.png
