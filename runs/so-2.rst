so-2: the final stage and sign-off checks on a global-route database
====================================================================

The final stage (``final.tcl``, ``gds.sh``) and the sign-off's layout and deck checks had not run on this design.
To find their faults before a routed database exists, they ran on route-4's global-route database
(``5_1_grt.odb``, copied as the routed ECO's output into a folder of its own), with the sign-off configuration
pointed at that folder (``-D flow=PATH``, added for this). The design there has no detailed wires and no fill,
so the checks that need them are expected to fail.

Final stage
-----------

``final.tcl`` wrote the database, the DEF and the netlist, and then stopped where it must: extraction found
no wires (``RCX-0107``, "Nothing is extracted out of 80738 nets") and the SPEF could not be read. A copy with
extraction replaced by global-route estimates ran to its end: timing reports, skew, electrical checks and the
layout picture were written. ``gds.sh`` streamed the DEF in 14 s (13.6 MB of GDS, the three macro types as empty
cells). The shift simulation (``tests/scan/run.sh``) passed all eight chains on the netlist that ``final.tcl``
wrote, taps and fillers left out.

Sign-off, layout and decks (``--only placement,macros,grid,drc,lvs``, 2 cores)
------------------------------------------------------------------------------

::

   PASS  grid         7 of 7 items passed, 100 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  macros       15 of 15 items passed, 120 s
   FAIL  lvs          5 of 7 items passed, 176 s
           fail wells: 18081 n-wells reach no tap (fill every row)
           fail opens: 80642 of 80740 nets open
   PASS  drc          3 of 3 items passed, 2076 s
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
           note: 23623 markers lie in 12 rules that stock blocks break too, and are not judged

The two lvs failures are those of a design without wires and fill: the n-wells reach their taps through the
filler cells, which the routing stage now places after detailed routing. The deck found no marker outside the
rules that stock blocks break too; those were V4.M5.AUX.2 (8,048), GATE.S.1 (5,265), V2.M3.AUX.2 (3,701),
M1.S.2 (1,871), LIG.S.4-5 (1,865), V6.M7.AUX.2 (1,576), LIG.LISD.S.7 (642), V5.M6.AUX.2 (462) and V0.S.1 (183),
with a few of three more rules. The supply grid's via arrays and the empty rows thus raise nothing that the
sign-off judges; the signal wires are not in this GDS and are still to be checked. The deck took 35 minutes on 2
cores.

Sign-off, function and logic (``--only function,logic``, 3 cores)
-----------------------------------------------------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  crossings    8 of 8 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  bench        15 of 15 items passed, 212 s
   PASS  coverage     5 of 5 items passed, 442 s

The run was stopped by hand in gatesim, rtl and mutants, because detailed routing (route-5) ran beside it at
over 33 GB and the machine has 47. Those three checks have not run on this netlist; gatesim and rtl passed on
route-2's netlist (so-1), and mutants pass in every CI run.
