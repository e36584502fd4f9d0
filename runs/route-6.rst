route-6: grt-5's design routed in detail with a cap on the router's iterations
==============================================================================

Route-5 showed that detailed routing to the end does not fit in a working session, so this run aims at a routed
database, violations and all, for a first pass through the final stage and the sign-off. ``build/flow`` was set
up from route-4's files up to placement (RTL dd58beb, flow stages unchanged since) and grt-5's clock-tree and
global-route databases (clock tree stage of commit ece5417, run at 2 threads in grt-5's folder; the flow pins 8).
The routing stage of commit f117287 then ran with ``ROUTE_END_ITERATION=1``:

::

   ROUTE_END_ITERATION=1 FLOW_OUT=build/flow NUM_PIPES=4 openroad -no_init -no_splash -exit flow/route.tcl

The router reads the cap as the index of its last iteration, so it ran two iterations (0 and 1), not one.

Pin access took 4 min 51 s on 12 threads. The first iteration took 1 h 1 min and left 51,692 violations, close to
route-5's 50,705 on route-4's database:

::

   [INFO DRT-0199]   Number of violations = 51692.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      2      0      0      0      2      0      1      0      0      0      0
   CutSpcTbl            0      0      0      0      0    874      0    368      0     36      0      7      0
   EOL                  0      0   2558      0   1001      0    575      0     79      0      8      0      1
   Metal Spacing      840      0   2395      0   4607      0    814      0     74      0     18      0      2
   Recheck             10      0   4373      0   3040      0    946      0    216      0     28      0      4
   Short                0      1   4868    276   2266     84    927     23     75      2     75      0      4
   eolKeepOut           0      0  13473      0   3479      0   2882      0    342      0     33      0      3
   [INFO DRT-0267] cpu time = 11:22:14, elapsed time = 01:01:14, memory = 27278.64 (MB), peak = 29895.41 (MB)

The thinner densest bins of grt-5 did not lower the count, so the violations do not come from those few bins alone.

The second iteration took 1 h 44 min and left 16,240 violations (the stage took 2 h 56 min in all, 10,546 s):

::

   [INFO DRT-0199]   Number of violations = 16240.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    402      0    278      0     24      0      8      0
   EOL                  0    849      0    403      0    331      0     59      0      6      0      2
   Metal Spacing      470    733      0   2141      0    312      0     54      0      7      0      2
   Recheck              5    399      0    326      0     44      0      0      0      0      0      0
   Short                0   1119     65    588     11    376      7     54      0     11      0      0
   eolKeepOut           0   3768      0   1385      0   1650      0    318      0     27      0      6
   [INFO DRT-0267] cpu time = 18:44:26, elapsed time = 01:43:46, memory = 31508.49 (MB), peak = 34957.76 (MB)

Fill then placed 527,798 filler cells, and the stage wrote ``5_route.odb`` and stopped on its violations, as it
must. A count of the router's markers (``route_drc.rpt``) in 10 um bins puts 37% of them in the 10 worst bins,
64% in the worst 30 and 82% in the worst 60, of 228 bins with any. The worst are not the bins with the most cell
area but those with the most signal pins (``make density`` on ``5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - bin x, y (um)
     - violations
     - cell area
     - signal pins
   * - 120, 70
     - 1,108
     - 46.5%
     - 1,754
   * - 120, 60
     - 1,086
     - 50.7%
     - 1,856
   * - 110, 70
     - 815
     - 47.3%
     - 1,774
   * - 140, 50
     - 603
     - 86.7%
     - 1,506
   * - 110, 60
     - 485
     - 45.8%
     - 1,778
   * - 40, 80
     - 405
     - 45.4%
     - 1,857

So the router's work lies where pins crowd, about 18 signal pins per square micron, more than where cells
crowd; placement that spreads pins (a pin-density term, or padding on the cells with most pins per area) is the
next thing to try, judged at global routing by this count of pins per bin. The routed ECO stage was not run:
with 16,240 violations each of its repair rounds would route all of them again, so ``5_route.odb`` was copied
as its output and the final stage ran on it.

Final stage
-----------

``final.tcl`` (493 s) wrote ``6_final.odb``, the DEF, the netlist and the SPEF, and ``gds.sh`` the GDS (34 s,
169 MB). On the extracted wires of this routing, violations and all, the flow's own timing
(``final_summary.txt``) reads:

::

   setup WNS -37.3 ps, TNS -244.6 ps (SS, extracted)
   hold WNS -0.4 ps, TNS -0.4 ps (FF, extracted)

The worst setup paths run from the AHB slave's parameter value register (``u_ahb.param_value[11]_reg``) into the
parameter RAMs 2 and 3, 37 ps short; grt-5's last global routing had +23.2 ps. The one hold miss ends on an
operand register file flop (``u_orf...value[14]_reg``, from ``u_spec.in_x[14]_reg``). Neither was repaired,
since the routed ECO did not run.

.. image:: img/route-6.png

The layout picture (``final.tcl``, supply nets hidden) shows the six north and eight south macros, the densest
routing between them in the middle of the core, and the east fifth and the south-west corner almost empty.

Checks on the final views
-------------------------

The shift simulation (``tests/scan/run.sh`` on ``6_final.v`` with the chains of ``reports/scan_chains.txt``)
passed all eight chains: ``SCAN SHIFT PASS``.

The sign-off ran in two parts beside each other, each with ``--only`` and its own output folder, so neither is a
sign-off run:

::

   signoff run signoff/vle.toml --only placement,grid,routing,antenna -j 4 --out build/signoff/route6_layout
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 77 s
   PASS  grid         7 of 7 items passed, 347 s

   signoff run signoff/vle.toml --only timing -j 8 --out build/signoff/route6_timing
   FAIL  electrical   9 of 13 items passed, 652 s
           fail slew/func/SS: 362 pins over; worst _090347_/A 0.4265 ns (at most 0.32)
           fail slew/func/TT: 10 pins over; worst _099415_/B1 0.3379 ns (at most 0.32)
           fail slew/shift/SS, slew/shift/TT: the same pins
   PASS  parasitics   3 of 3 items passed, 654 s
   FAIL  slack        34 of 39 items passed, 657 s
           fail setup/func/SS: -0.037281 ns, u_seq.rd_grant[6]_reg/QN to u_orf.port_value[141]_reg/D;
                14 of 26802 endpoints miss, by 0.2446 ns in all
           fail hold/func/SS: -0.001042 ns, ...stage3_significand[3]_reg/QN to ...value[11]_reg/SI; 1 endpoint
           fail hold/func/FF: -0.000352 ns, u_spec.in_x[14]_reg/QN to ...value[14]_reg/SI; 2 endpoints
           fail hold/shift/SS, hold/shift/FF: the same paths
   PASS  corners      11 of 11 items passed, 657 s

The sign-off's own extraction gives the same worst setup slack as the flow's (-37.3 ps, TNS -244.6 ps), here
on a path from the sequencer's read grant into the register file's read port; the hold misses are on scan SI
pins, of 1 ps at most. The slew misses are at SS, 362 pins over 0.32 ns, none repaired since the routed ECO did
not run. The two runs were stopped by hand when the session's time ran out, the layout part in its routing
check and the timing part in its clocks, sdc, constrained and exceptions checks, which gave no verdict. Not run on these views: routing, macros, drc, lvs, power, ir and every function,
logic and project check; signoff/pending and runs/signoff.csv are therefore not written.
