ports-1: read ports chosen per register, and the utilization back within the plan
==================================================================================

The floorplan of sched-3's RTL (commit 9ec4d56) filled 48.0% of the fixed core, up from hv-2's 47.7%, against the
plan's 46% within 1.5 points. Its synthesis gave 76,123 standard cells, 836 more than hv-2's 75,287 with the same
40 registers a slot. The cause is in the register file's read side. Each of the eight read ports ORs a 24-bit
term for every register that some step reads on it, selected by the decoded pc (``vle_orf``), and the generator
gave a step's operands the ports in the order in which its operations named them. The same register thus came up
on many ports, and sched-3's new placement spread the registers further:

=================  ==========  ==========  ==========  ==========
register and port  3 pipes     4 pipes     5 pipes     6 pipes
pairs
=================  ==========  ==========  ==========  ==========
hv-2               199         223         191         223
sched-3            199         230         191         223
this change        121         108         90          109
=================  ==========  ==========  ==========  ==========

Fix
---

``model/schedule.py`` now chooses the read ports of both families together (``share_ports``). Each register gets a
home port by greedy colouring of the graph of registers read in one step, the most widely shared first. In a step
where its home port is taken, a register moves to a free port that it already uses in another step, and only
otherwise to a new one. A step's ports may now have gaps, which the step word already marks as unused ports. The
operands' values, the bypass and every distance are as before; only the port fields of the step words and the read
select constants change. At 6 pipes two tail copies no longer come out identical, so that step table grows from 201
to 205 entries; at 4 pipes it stays at 210.

A z3 model of the same choice at 4 pipes (a script outside the repository) found assignments with 90 and 85 pairs,
and stopped undecided at 80, 70 and 60 within 280 s each. The greedy choice is kept, since it is exact to repeat
and already brings the utilization within the plan.

Results
-------

``make floorplan`` of this change with a flow folder of its own, then ``make check_floorplan`` on its
scan-inserted floorplan::

    cells 11012.1 um2, macros 3932.5 um2, core 253.260 x 126.630 um, utilization 46.6%
    PASS utilization: 47.1% of the fixed core against the plan of 46% (within 1.5 points, taps included)

=========================================  ====================  ====================  ====================
synthesis and floorplan, 4 pipes           hv-2 (577a7bb)        sched-3 (9ec4d56)     this change
=========================================  ====================  ====================  ====================
standard cells after synthesis             75,287                76,123                73,855
cell area at the floorplan, without taps   not recorded          11,293.6 um2          11,012.1 um2
utilization, taps included                 47.7%                 48.0%                 47.1%
=========================================  ====================  ====================  ====================

The utilization row leaves ``signoff/pending``, which now lists nothing. ``python3 model/test_model.py`` passes, among
its tests the port check (distinct registers and at most eight ports a step) and its bad input. The bench passes on
base (``signoff run signoff/vle.toml --only lock,design,bench``, 15 of 15, figures as sched-3's) and on eco_a and
eco_b (``make eco_bench``). The layout and sign-off of this RTL had not run when this record was written.
