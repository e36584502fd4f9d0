eco-5: eco_a's routed ECO keeping every held wire through the incremental global routing
========================================================================================

Run
---

The routed ECO's repair of commit 7d3a6a0 (``flow/route_eco.tcl`` then; ``flow/eco_repair.tcl`` since commit
22aadb1, the same code under a reworded opening comment) on eco-3's routed database of the ECO stage, then the final
stage and the GDS, alone on the machine. The machine was replaced before this record was written: its logs, database
and layout picture are lost, and the figures below are those read from the stage's log and the final stage's report
while the run lasted. The rebuild of the same inputs in run eco-6 is the one with a kept picture and excerpts.

What changed from eco-4
-----------------------

Every signal net's wire is detached as soon as the incremental global routing starts, not only while it ends:
a first version that detached them only at its end (commit 73d5024) stopped on its own check, since
``repair_timing``'s route updates had already destroyed the wires of the nets that its swaps touched.

Result
------

::

   threshold-voltage swaps and the split of the reset synchronizer's 27-load net, as eco-4
   eco routing, attempt 1: 1 marker; attempt 2: 0 markers
   routed ECO: 76975 nets kept their wires through the incremental global routing
   setup WNS 21.5 ps (SS, extracted), hold WNS 1.7 ps (FF, extracted), no slew, capacitance or fanout violation

Its sign-off (run so-12) was under way when the machine was shut down, and its verdict was not read.
