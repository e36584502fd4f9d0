route-7: grt-6's global routing routed in detail, router capped at two iterations
===================================================================================

Grt-6's database (routability- and timing-driven placement at 0.50, full gated trees, denser grid; runs/grt-6.rst)
routed with the routing stage of commit e02b3c9 in grt-6's folder, 12 threads, capped at two iterations so that
the run ends within the working session and leaves a database:

::

   ROUTE_END_ITERATION=1 FLOW_OUT=<grt-6 folder> NUM_PIPES=4 openroad -no_init -no_splash -exit flow/route.tcl

A first start without the cap was stopped by hand 15 minutes into its first iteration, for that reason; its
figures matched the capped run's up to that point. Pin access took 5 min 43 s. The end of so-3's second sign-off run
and a CI run shared the machine during the first iteration.

First iteration
---------------

42 min, against 61 min in route-6 on grt-5's database:

::

   [INFO DRT-0199]   Number of violations = 33743.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    354      0    100      0     15      0
   EOL                  0      0   2009      0    478      0    205      0     11      0      1
   Metal Spacing      777      0   1414      0   2773      0    263      0     10      0      8
   Recheck             16      0   3682      0   2278      0    582      0    104      0     10
   Short                0      1   3211    152   1065     29    258      8     11      1     19
   eolKeepOut           0      0  11178      0   1678      0    985      0     54      0      3
   [INFO DRT-0267] cpu time = 07:37:38, elapsed time = 00:42:05, memory = 26411.90 (MB), peak = 28881.95 (MB)

.. list-table::
   :header-rows: 1

   * - after the first iteration
     - route-6 (grt-5)
     - route-7 (grt-6)
   * - violations
     - 51,692
     - 33,743
   * - on M2
     - 27,669
     - 21,494
   * - of them M2 end-of-line keep-outs
     - 13,473
     - 11,178
   * - on V2 and above
     - 23,172
     - 11,455
   * - wall time
     - 61 min
     - 42 min

Spreading the logic took a third of the violations away, and half of those on V2 and above, but M2 keeps
most of its own: 64% of the violations are now on M2, and half of those are the kit's M2 end-of-line keep-out
between wire ends at pin access points. That rule comes from the cells' pins, not from crowding alone, and
the router's pin access is known to place access points of neighbouring pins close together under it.

Second iteration
----------------

1 h 3 min, against 1 h 44 min in route-6:

::

   [INFO DRT-0199]   Number of violations = 7315.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0    135      0     54      0      1
   EOL                  0    548      0    134      0     96      0      6      0
   Metal Spacing      321    292      0    984      0     65      0      6      0
   Recheck              4    299      0    240      0     30      0      0      0
   Short                0    453     19    148      2     54      2      3      0
   eolKeepOut           0   2523      0    462      0    410      0     24      0
   [INFO DRT-0267] cpu time = 11:44:44, elapsed time = 01:03:09, memory = 29029.63 (MB), peak = 32946.41 (MB)
   Total wire length = 617920 um.

7,315 violations against route-6's 16,240 after the same two iterations, and 617,920 um of wire against
739,751 um. M2 holds 4,115 of them (56%), 2,523 of those end-of-line keep-outs. The router has not converged,
and the cap ended it here as planned.

The stage placed fill, wrote ``5_route.odb`` and stopped on its violations (1 h 57 min in all, 6,998 s).

Final stage and sign-off checks
-------------------------------

``5_route.odb`` was copied as the routed ECO's output (the ECO stage was not run, as in route-6), then
``final.tcl`` (554 s) and ``gds.sh`` (35 s) ran. The flow's extracted timing:

::

   setup WNS -39.0 ps, TNS -1418.3 ps (SS, extracted)
   hold WNS -0.8 ps, TNS -0.8 ps (FF, extracted)

The worst setup paths run from the sequencer's read address (``u_seq.read_pc[2]_reg``) into the register file's
operand select registers (``u_orf.select_a``, ``select_c``): global routing had left +9.5 ps, so the capped
routing's detours cost about 48 ps there.

The sign-off then ran its power, drop, clock, slack and electrical checks on these views, both modes, with its
own folder (``--only power,ir,clocks,slack,electrical -D flow=<grt-6 folder>``, 8 cores, 31 minutes; a run
with ``--only`` signs nothing off):

.. list-table::
   :header-rows: 1

   * - item
     - so-3 on route-6's views
     - route-7's views
   * - power at TT, workload
     - 99.9 mW
     - 98.0 mW
   * - static drop, VDD / VSS
     - 4.42% / 3.84% (fail)
     - 1.11% / 1.18% (pass)
   * - clock slew at TT over 60 ps
     - 603 pins, worst 111.3 ps
     - 50 pins, worst 80.9 ps at ``u_out_fifo.col_out_data[73]_reg/CLK``
   * - setup at SS, func
     - -37.3 ps, 14 endpoints
     - -39.0 ps, 70 endpoints, TNS -1.418 ns
   * - hold, SS / FF
     - -1.0 ps / -0.35 ps
     - +6.7 ps / -0.8 ps (one SI pin)
   * - slew over 0.32 ns, SS / TT / FF
     - 362 / 10 / 0 pins
     - 0 / 0 / 14 pins (worst 0.332 ns at FF)

The static drop equals the grid probe's figures of so-3, so the denser grid cures the drop; the clock slew
check no longer finds the register file's gated branches, and 50 clock pins remain over the limit elsewhere
(the output FIFO's link registers first). Setup, hold and the FF slew are left to the routed ECO, which
needs a routing that converges first.

Picture
-------

.. image:: img/route-7.png

The layout picture (``final.tcl``, supply nets hidden) shows the logic out to the east edge of the core now;
the south-east corner beside the last south macro, the north-east corner and a strip along the south-west edge
stay empty. The densest wiring lies in the west half between the north and south macros.

Starting the router again on the routed database
------------------------------------------------

To learn whether routing can go on over several sessions, a probe read route-7's ``5_route.odb``, removed the
fillers and started ``detailed_route`` again with one iteration (``-droute_end_iter 0``), 12 threads. It ran
pin access again and began its schedule at the first iteration, but from the existing wires: the running
count of markers stood at 2,944, 4,848 and 6,761 at 30, 60 and 80% of the pass, against 7,265, 14,173 and 20,559
for the first pass of the same database from global routing, and the pass took about 33 minutes to 80%
against 25. The probe was stopped there, for the end of the working session, so its final count is not known;
scaled as the first pass grew from 80 to 100% it would end near 9,000, above the 7,315 it started from (an
extrapolation, not a count). So a second start keeps the wires but replays the router's schedule from its
first iteration and gives some of the ground back; whether its later iterations then go below 7,315 was not
seen.
