grt-4: wider global-routing adjustments on M2 and M3
=====================================================

A trial from route-4's clock-tree database (``4_cts.odb``) with the global routing stage of commit 8b66126, whose
adjustment of 0.25 on every layer was replaced by 0.6 on M2, 0.5 on M3 and 0.3 on M4 to M7, at 4 threads in a
folder of its own. The aim was to leave the detailed router more room on the two layers where route-4's first
detailed routing pass left most of its violations (27,607 on M2 and 13,760 on M3 of its 50,753, by the
router's table in route-4's log, over half of the M2 ones end-of-line keep-outs) and so shorten detailed routing. The installed flow scripts default to 0.5 on every layer.

Capacities after the adjustments (``GRT-0053`` in its log):

::

   Layer     Direction    Original      Derated      Reduction (%)
   M2         Horizontal    1007396        356676          64.59%
   M3         Vertical      1334651        653345          51.05%
   M4         Horizontal    1033370        685175          33.70%

Route-4's last global routing used 271,386 of M2 and 423,025 of M3, so M2 would stand at 76% and M3 at 65% of
the derated capacity. The first global routing did not remove its overflow: it was stopped after 24 extra
iterations and 43 minutes (route-4's first routing needed five). The placement's dense bins (91% of cell area in
the densest 10 um bin, route-4) leave no room for the wider M2 margin there, so the flow keeps 0.25 until those
bins are thinned; the trial did not reach timing or a routed layout.
