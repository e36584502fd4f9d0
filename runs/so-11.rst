so-11: the whole sign-off of eco_a after the threshold-voltage repair, SIGNOFF FAIL on 26 open nets
===================================================================================================

Run
---

``tests/signoff_all.sh eco_a`` (the recipe of ``make signoff_eco_a``) of commit 763536f on eco-4's final
database, which make built: ``signoff run signoff/vle_eco_a.toml --record`` on 12 cores, beside CI, then the
project's checks. 17.4 minutes for the sign-off command.

Verdict
-------

::

   SIGNOFF FAIL vle_eco_a (not signed off): 26 passed; failed: routing, lvs, parasitics; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  parasitics   0 of 3 items passed
           fail SS: 26 of 76978 loaded nets have no or partial parasitics (unrouted or open?): _000716_, _000733_, _002517_, _011656_, _015318_ and 21 more
   FAIL  lvs          6 of 7 items passed
           fail opens: 26 of 77077 nets open: net9267 (u_seq.current_step[100]_reg/SE on V1 at 240.381 82.125 um does not reach place9267/Y), ...
   FAIL  routing      4 of 5 items passed
           fail opens: 26 of 77075 signal nets open: net9267 (...), net9265 (...), net7889 (_111076_/A on M1 at 234.225 79.785 um does not reach place7889/Y), eco_a_cell_16_out (...) and 21 more

The 26 nets are those of the 8 cells that the repair swapped to SL, which lost their wires when the incremental
global routing ended (eco-4). The figures of the run, slack among them, lack those nets' wires and do not stand:
setup +31.5 ps and hold +1.7 ps as the flow's extraction read, 286 ECO instances, 97.09 mW. They are the eco_a rows
of ``runs/signoff.csv`` at this commit. The slack and electrical checks passed on those parasitics, and frozen
(7 of 7) passed with the two flops whose threshold voltage changed, since their places, pins and clock nets are
the same. The project's checks all passed.

What came of it
---------------

The routed ECO keeps the wires of every net that it does not route again (run eco-5).
