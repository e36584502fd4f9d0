so-1: sign-off checks that need no routed layout
================================================

Routing stopped in both passes (route-1, route-2), so the whole sign-off could not run. The checks that need only
the netlist and the database ran on the global-route database of route-2 (``5_1_grt.odb``, netlist of commit
5700c70), with a copy of the configuration whose files point at it:

::

   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  crossings    8 of 8 items passed, 131 s
   PASS  gatesim      22 of 22 items passed, 425 s
   PASS  rtl          7 of 7 items passed, 706 s

The RTL equivalence, which failed on the netlists of place-1 and of the ``-nofsm`` synthesis (synth-3), passes on
this one. The early sign-off on route-2's stitched database (``--early``) passed its five checks. Placement,
routing, antennas, the grid, power, IR drop, timing in both modes, DRC and LVS have not run on this design.
