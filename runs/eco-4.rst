eco-4: eco_a's routed ECO with threshold-voltage swaps first
=============================================================

Run
---

``make -o build/flow/6_final.gds -o build/flow/6_final.odb -o build/flow/1_synth.v -o build/flow/5_2_eco.odb
build/rev/eco_a/flow/6_final.gds`` of commit 763536f, alone on the machine, on eco-3's routed database of the
ECO stage (whose inputs had not changed, so make kept it). The ``-o`` options keep so-9's signed-off base
database: commit ca68582 changed the base's routed ECO script, so make would otherwise build the base's last
stages again. The stages that ran: the routed ECO's repair in ``build/rev/eco_a/flow/repair`` (712 s), the final
stage (250 s) and the GDS (15 s). The final database is signed off in run so-11.

Repair
------

From the stage's log (``repair/logs/route_eco.log``)::

   routed ECO round 0: setup WNS -68.1 ps, hold WNS 1.7 ps, 57 slew, capacitance or fanout violations (extracted)
   routed ECO: _110030_ from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL
   routed ECO: _108857_ from AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
   routed ECO 1_vt: setup WNS 21.5 ps, hold WNS 1.7 ps, 28 slew, capacitance or fanout violations
   routed ECO: _000630_ split into 2 groups of its 27 loads
   routed ECO: 2 new or resized cells, 8 threshold-voltage swaps, 3 nets changed
   eco routing, attempt 1: 3 markers, 3 of them from the router's checker
   eco routing, attempt 2: 0 markers, 0 of them from the router's checker
   routed ECO round 1: setup WNS 31.5 ps, hold WNS 1.7 ps, 0 slew, capacitance or fanout violations (extracted)

The two drivers of slow nets with 20 loads or fewer went from R to SL, and repair_timing's threshold-voltage
swaps took six more cells from R or L to SL on the setup paths, to its 20 ps margin: ``_108568_`` (NOR2x1),
``_111083_`` (the AND2x2 of 13 loads on the worst path), ``_122860_`` (AO21x1), ``_129357_`` (NAND2x1) and the
flops ``u_seq.fetch_pc[3]_reg`` and ``u_seq.u_issue.last_issued[0]_reg`` (SDFHx1, L to SL); the list is the
difference of cell masters between the stage's database and the final one. Timed again on the same extracted
parasitics, setup read +21.5 ps. The swaps keep every footprint, place and wire.

The reset synchronizer's output (``_000630_``, 27 loads, up to 408 ps) was left: its driver is a flop, and the
net has more loads than one group holds, so it was split into two groups, each behind a BUFx4f L
(``eco1_split_011677`` and ``eco1_split_111678``). Its 3 nets were routed beside the held wiring of all others;
the first attempt left 3 checker markers, which became keep-outs, and the second routed clean, so the fallback of
routing the whole block again along its guides was not needed.

Extracted timing of the final database, and what it missed
-----------------------------------------------------------

::

   setup WNS 31.5 ps, TNS 0.0 ps (SS, extracted)
   hold WNS 1.7 ps, TNS 0.0 ps (FF, extracted)

These figures do not stand. The sign-off of this database (run so-11) found 26 signal nets open and without
parasitics: every net on the 8 swapped cells, two clock leaf nets among them. Read back from the stage's
database and the final one, each of those nets had its wire in the first and none in the second. A probe on
the stage's database showed the cause: ``replace_cell`` inside ``global_route -start_incremental`` keeps the
wires, and ``global_route -end_incremental`` destroys the wire of every net that the edit touched, as it does for
the nets that are to be routed again. The routing of the 3 changed nets held the other nets' wiring as it stood,
so the swapped cells' nets stayed without wires, and the extraction gave them none, which left their delay out
of the +31.5 ps. The probe also showed that a wire detached from its net before the global routing ends, and
attached again after, is kept and written with the database. The routed ECO of the next commit keeps the wires so,
and fails the stage when a net that keeps its wiring has none (run eco-5).

The issue select path on this database read 36.1 ps at SS, on the same parasitics and so with the same gap.

ECO instance count: the stage's 281 added and 3 moved, and the repair's 2 buffers, 286 of the 300 allowed (so-11:
``eco_instances`` 286).

.. image:: img/eco-4.png
