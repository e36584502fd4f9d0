eco-1: the ECO stage of eco_a on the signed-off base design
===========================================================

Run
---

``make build/rev/eco_b/flow/6_final.gds`` of the working tree after commit 66b4235 (the ECO stage, the routing
step with the router's checker in windows and keep-outs, as committed with this record), which built the ECO
stage of eco_a (``flow/eco.tcl``, 8 threads) on the base's final database of so-8, beside CI and the base views.
The routing did not converge in its four attempts; the run was stopped in its last, uncapped attempt after 33
router iterations at 221 markers, so that no eco_a database, extraction or sign-off came of it.

Logic patch
-----------

::

   ECO compare: 478 changed endpoints, 3 new registers
   ECO logic: 488 instances added, 386 left without loads, 36 redefined net groups, 71 pins moved
   ECO reuse: 217 gates without loads serve new gates, 271 instances added
   ECO sweep: 169 gates without loads removed
   ECO check: every endpoint of the patched database equals the patched netlist over 4096 random patterns
   ECO new flop u_seq.u_issue.last_issued\[0\]_reg: clock core_clk on clknet_leaf_404_core_clk_regs, chain 1 after u_seq.load_pointer\[2\]_reg
   ECO new flop u_seq.u_issue.last_issued\[1\]_reg: clock core_clk on clknet_leaf_404_core_clk_regs, chain 0 after u_seq.alloc_pointer\[1\]_reg
   ECO new flop u_seq.u_issue.last_issued\[2\]_reg: clock core_clk on clknet_leaf_406_core_clk_regs, chain 2 after u_seq.next_step\[60\]_reg

Timing repair on the placement estimate then found 439 endpoints under its 10 ps setup margin and inserted 10
buffers and resized 128 cells (28 up, 100 threshold-voltage swaps); hold repair found 10 endpoints and could not
bring all of them within its 5 ps margin (RSZ-0064). These are estimates: the extracted figures, which the stage
reads after routing, were not reached. The logic and placement steps took about 4 minutes.

Routing
-------

988 nets changed (the new and reused gates' nets, the chains and clock leaves that took the new flops, and the
nets of moved and resized cells). Each attempt held about 76,000 nets as 1.85 million special shapes (30 s):

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - keep-outs
     - router's markers by iteration (capped at five)
     - checker's markers between routed and held nets
   * - 1
     - 988
     - 0
     - 1,104, 373, 289, 113, 92, 89
     - 201 (845 in all in 16 windows, 202 s)
   * - 2
     - 1,021 (33 held nets released)
     - 201
     - 1,628, 588, 473, 217, 163, 143
     - 119 (741 in all in 17 windows, 214 s)
   * - 3
     - 1,035 (14 more)
     - 320
     - 1,740, 769, 615, 269, 218, 196
     - 80
   * - 4 (the last, uncapped)
     - 1,043 (8 more)
     - 400
     - 1,931, 887, 634, 324, 311, 265, then between 193 and 355 for 27 more iterations, 221 after the 33rd;
       stopped there
     - 

The checker's markers fell (201, 119, 80), but the keep-outs crowd the router: its own markers after five
iterations rose from 89 to 143 and 196, and the uncapped last attempt, with 400 keep-outs, stayed near 200 for
27 iterations. Each attempt took 10 to 13 minutes on 8 threads beside other work, the checker 3.5
minutes more. On a change this large the method does not converge within a working session. What the next run
needs, in order of preference: the held wiring given to the router in a form on which it checks corner spacing
(the router's markers then stay its own), or the held nets beside the change released as a band around it
rather than one by one, or, as the fallback whose time is known, every signal wire destroyed and the whole block
routed again along its guides (route-10's detailed routing: 1 h 26 min on 12 threads).

A probe after the run, not part of the flow (a variant of the routing session in a folder of its own, 4 threads,
on reco-2's first pre-route database of the five split nets): the 3,290 held nets with a cell within 2 um of the
split nets' guides stayed regular nets with their wires and without guides, the others special wiring. The router
then left 151 markers after five iterations, none on a split net, all between nets at the edge of that band, and
rewired 76 of the band's nets; the checker found 1 Corner Spacing marker between a split net and a held net,
against 8 with every held net special. So the router does check corner spacing against regular nets, but a net
that it may check against it may also rewire.

Two more probes of the same kind, each on the same input with every held net special: special boxes given a
direction and width (as the router's own wires have) left the routing and the checker's 8 Corner Spacing markers
as before; held nets typed as ground while they were held gave 7 such markers. The router therefore checks corner
spacing against no special wiring, supply nets included; route-10's full routing met none against the supply
grid, whose rails and straps have few line ends.

