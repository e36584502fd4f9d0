so-3: the whole sign-off run on route-6's routed views
=====================================================

The first whole ``signoff run`` of the block, both modes (``func``, ``shift``) at every corner, on the views that
run route-6 wrote: grt-5's design routed with the router capped at two iterations (16,240 violations left), no
routed ECO, final database, netlist, SPEF and GDS of ``final.tcl`` and ``gds.sh`` (records in runs/route-6.rst).
``build/flow`` held those files. Command, 10 cores, 39 minutes:

::

   signoff run signoff/vle.toml --record -j 10

It wrote ``runs/signoff.csv``. The verdict was ``SIGNOFF FAIL``: 21 checks passed, seven failed (routing, ir,
drc, lvs, slack, clocks, electrical) and six had nothing to judge (frozen, antenna, rebuilt, levels, faults, and
record, which wrote the figures without comparing them). Every failed item then went into ``signoff/pending``
with its figure and cause, and a second whole run on the same views (``-j 6``, no ``--record``) is listed
below.

Checks that passed
------------------

lock, design, bench, size, structure, coverage, placement, crossings, grid, equiv, gatesim, macros, power,
parasitics, corners, rtl, mutants, constrained, exceptions, sdc and goals. From their lines:

::

   PASS  gatesim      22 of 22 items passed, 563 s
   PASS  macros       15 of 15 items passed, 845 s
   PASS  power        4 of 4 items passed, 886 s
           note: activity is counted from 15484 to 28868 ns of the run's 32790.8
           note: the power of fakeregfile_64x64, fakeregfile_128x64, fakeram7_256x32 is only what Liberty and
                 power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  corners      11 of 11 items passed, 1022 s
   PASS  mutants      2 of 2 items passed, 1462 s
   PASS  constrained  19 of 19 items passed, 1970 s
   PASS  sdc          23 of 23 items passed, 1978 s
   figures: ... power_mw=99.859 period_ns=1.111 setup_slack_ns=-0.037281 hold_slack_ns=-0.001042
            timed_endpoints=53942 exceptions=23 excepted_endpoints=828 ...

Power at the workload is 99.9 mW, against the 50 mW that the power grid was sized for (flow/README.rst,
section Power grid).

Checks that failed, and why
---------------------------

routing (3 of 36 items passed) and lvs (6 of 7)
   The router's markers, by rule and layer (the largest: 3,771 end-of-line keep-outs on M2, 1,802 spacing
   markers on M3, 1,647 keep-outs on M4, 1,116 shorts on M2), 2,003 shorts between nets in the routing check,
   and 804 shorts in the traced GDS (VDD to VSS among them). Cause: detailed routing capped at two iterations.

drc (3 of 16)
   Thirteen rules with markers in the deck's 68 sampled windows of 338, all at signal wires, for example
   278 of M4.S.2 and 104 of M4.S.1 around (123, 66) um, in the crowded middle of the core; 37,253 more markers
   lie in the 17 rules that stock blocks break too. The same deck on route-4's global-route database, with the
   grid and cells but no signal wires, raised none outside those rules (run so-2). Cause: the capped routing.

slack (34 of 39)
   Setup -37.3 ps at SS in func (14 endpoints, a sequencer read grant into the register file's port value
   register, and the AHB parameter register into the parameter RAMs); hold -1.0 ps at SS and -0.35 ps at FF
   on scan SI pins of the register file, in both modes. Cause: no routed ECO ran on the capped routing.

electrical (9 of 13)
   Slew over 0.32 ns on 362 pins at SS (worst 0.427 ns) and on 10 at TT, both modes: the capped routing's
   detours, with no routed ECO.

clocks (14 of 16)
   ::

      fail slew/func/TT: 111.34 ps (at most 60), u_orf.g_slot[2].g_bank[2].g_register[4].g_present.value[13]_reg/CLK;
           603 of 12753 pins over

   A probe of route-6's final database read the net of that pin: a BUFx4, which route-6's clock tree stage put
   in place of the tree builder's BUFx12 (run grt-5), drives 14 flops spread over 54.5 by 41.0 um. A register's
   24 flops are placed by their read logic, not together, so a BUFx4 branch does not meet the clock slew limit.
   The clock tree stage no longer cuts the gated trees' buffers (the tree builder's choice stands).

ir (0 of 2)
   ::

      fail drop/VDD: 4.4176 % (at most 3), 30.9 mV at u_in_fifo.u_in_fifo_ram_3.u_macro (107.764, 113.616)
      fail drop/VSS: 3.8419 % (at most 3), 26.9 mV at u_out_fifo.u_out_fifo_ram_0.u_macro (179.396, 113.616)

   The worst nodes are the north FIFO macros. Cells near them dropped about 14 mV, the average drop was 2.2 mV.
   A probe of route-6's grid found one M5 strap of each net over each 8.36 um wide macro (the M5 pitch is
   5.4 um), two or three M6 straps of each net over a 28 um tall macro (10.8 um pitch) and the nearest M7
   strap several microns to the side (21.6 um pitch). The power grid was sized for 50 mW; the block draws 99.9.

Power grid probe
----------------

The sign-off's own static drop script (``ir/VDD.tcl`` of the run folder, with the run's instance powers,
layer resistances and sources at the M7 supply pins) was copied into a probe that first removes the supply
wires of route-6's final database and builds them again with a candidate grid script. On the unchanged grid
it read 4.42% and 3.84%, as the sign-off did. Results:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - route-6's grid
     - 4.42%
     - 3.84%
   * - three M5 straps of each net over every macro (2.16 um pitch, 1.4 um from the macro's west edge), joined
       to its M4 supply bars and to M6
     - 3.33%
     - 3.81%
   * - as above, and M7 straps at 10.8 um in place of 21.6 um
     - 1.78%
     - 2.77%
   * - as above, and M6 straps at 5.4 um in place of 10.8 um
     - 1.11%
     - 1.18%

The macros alone, with the locked macro powers and no cell current, dropped 5.9 mV on route-6's grid and
4.7 mV with the macro straps, so most of a macro's drop comes from the cell current that shares its straps.
The last grid is the flow's grid now (``flow/pdn.tcl``). Over each macro the new M5 straps end at least 1.3 um
from both edges, clear of the pin column. The probe is an estimate on a layout whose signal wires were drawn
for the old grid; the flow's next routed run is what the sign-off will judge.

Second whole run, with the open items listed
---------------------------------------------

With ``signoff/pending`` holding each failed item, the same views were signed off again (``-j 6``):

::

   OPEN  lvs          6 of 7 items passed, 650 s
   OPEN  electrical   9 of 13 items passed, 933 s
   OPEN  slack        34 of 39 items passed, 940 s
   OPEN  ir           0 of 2 items passed, 1439 s
   OPEN  clocks       14 of 16 items passed, 1868 s
   OPEN  routing      3 of 36 items passed, 2590 s
   OPEN  drc          3 of 16 items passed, 2911 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN vle (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every failure is on the list, the figures agree with ``runs/signoff.csv`` (record passed), and nothing is
signed off: ``SIGNOFF OPEN`` only says that each miss is known. The run took 49 minutes on 6 cores beside
other runs.

Figures
-------

Views of route-6 (RTL dd58beb, clock tree stage of commit ece5417, routing stage of commit f117287, final stage
of commit f117287); sign-off 1.6d; run folder ``build/signoff/vle``.
