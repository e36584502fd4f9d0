Wickenburg-VLE integration notes
================================

The vertex lighting engine ``vle`` goes to chip integration as a hard block, one flat ASAP7 layout with a fixed
outline, its signal pins on the north and west edges and its supply pins on M7. The vertex link from the transform
stage enters on the west half of the north edge, the color link to primitive assembly leaves on its east half, and
the host bus, clocks, resets and scan come in from the west. What the block does at its ports is given in the
interface document, and how it is built inside in the specification.

Outline and layers
------------------

The outline was fixed at RTL freeze (specification, section Outline) and every revision keeps it.

===============================  =====================================================================
Item                             Value
===============================  =====================================================================
die, the block's outline         255.42 x 128.79 um, origin at its lower left corner
core                             253.26 x 126.63 um, 1.08 um inside the die on every side
rows and sites                   ``asap7sc7p5t``, 0.27 um rows, 0.054 um sites
routing inside the block         M1 to M7, with M1 for cell pins and rails only
supply pins                      ``VDD`` and ``VSS``, vertical straps on M7
===============================  =====================================================================

The LEF abstract obstructs every layer that the block uses, M1 to M7, over the whole area of its cells and wires.
The chip can route over the block only on M8 and M9. The margin between the die and the core holds the pins, their
vias and their first turn.

Pins
----

The pin order is written in ``flow/pins.cfg``, which ``flow/floorplan.tcl`` reads through ``flow/pins.tcl``. Each
group of ports is spread evenly over its share of the core's width or height, and each pin is a 0.024 x 0.2 um
rectangle that ends on the die edge. The abstract gives every pin's exact place.

=================  =====  ========================================================================  =====
Edge and range     Layer  Ports, in order                                                           Pins
=================  =====  ========================================================================  =====
north, west half   M5     ``vtx_in_data[0]`` westmost to ``[223]``, then ``vtx_in_valid``,          226
                          ``vtx_in_ready``
north, east half   M5     ``col_out_data[0]`` westmost to ``[127]``, then ``col_out_valid``,        130
                          ``col_out_ready``
west, north half   M4     southward from the north corner ``hclk``, ``hresetn``, ``ahb_hsel``,      89
                          ``ahb_htrans[0:1]``, ``ahb_hwrite``, ``ahb_hsize[0:2]``,
                          ``ahb_hready``, ``ahb_haddr[0:12]``, ``ahb_hwdata[0:31]``,
                          ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0:31]``
west, south half   M4     southward from the middle ``core_clk``, ``core_rst_n``, ``scan_en``,      19
                          ``scan_in[0:7]``, ``scan_out[0:7]``
=================  =====  ========================================================================  =====

Bit 0 of each link is westmost. A neighbor that puts its pins in the same order can run the link straight
across to the block.

Supplies and power
------------------

The block has one supply, ``VDD`` and ``VSS``, with no power domains. The supply pins are the M7 straps of the
block's grid, 0.544 um wide and 126.6 um long, running the height of the core. The straps of each net stand
10.8 um apart, and ``VDD`` and ``VSS`` alternate 5.4 um apart, the first ``VSS`` strap 2.8 um from the west edge.
The grid below them is described in the specification, section Power grid, and built by ``flow/pdn.tcl``. The
chip joins the straps from its own M8 straps.

===============================  ===================================  =======
Figure                           Value                                Run
===============================  ===================================  =======
power at TT, sustained workload  98.4 mW                              so-8
static drop, worse rail          1.18% (8.3 mV)                       so-8
===============================  ===================================  =======

The power is the sign-off's own figure on the signed-off base views over the steady window of the testbench's sustained workload. The SRAM
macros count at the fixed figures of the specification, section Power grid, because their Liberty views are typical
only. The power and the drop are therefore estimates. The drop is the sign-off's figure for the worse rail, computed with the supply applied at every M7 strap. The chip has to reach every strap, and its own drop up to the straps adds to the block's. The
specification's limit of 3% on each rail is shared between the two, which leaves the chip about 1.8% up to the
block's pins. Note that the kit gives M8 and M9 no resistance, and a drop analysis at the chip must set it first.

Clocks and resets
-----------------

The two clocks, their periods in both modes and their uncertainties are given in the specification, section
Clocking. They are asynchronous to each other, and the chip need not relate them. Every path between them ends in
the block, at a synchronizer or at a register that loads only after a synchronized request, and the block's SDC
bounds each such path to one core period without a hold check. The chip should keep these bounds as the hand-off
SDC gives them. A clock group or a false path between the two clocks would remove them.

Each clock port drives the block's own clock tree. The Liberty models carry the tree's insertion delay as the
clock's shortest and longest path into the block, and the chip's tree balances against that. The insertion delay
of ``core_clk`` is 384.2 ps at SS and 231.9 ps at FF on the signed-off base design (run so-8, the project's clock
report on the extracted routed design, no derate), and it changes with every layout of the block.

Both resets are active low. Each is asserted asynchronously and released inside the block by its own reset
synchronizer. The chip can therefore drive ``core_rst_n`` and ``hresetn`` from any source without synchronizing
them, as long as each pin stays high between two of its resets for the spacing that the interface, section Ports,
requires. A domain is reset only at edges of its own clock, and that clock must run while its reset is asserted.
The two resets need no order, and each may be asserted alone. The interface, sections Core reset and Fabric reset,
gives what the host and the links see then.

In functional operation ``scan_en`` must be held low.

Port budgets
------------

The port budgets are those of ``constraints/vle_func.sdc``. Every input is driven through a ``BUFx2_ASAP7_75t_R``
in the SDC, and times are in ps and loads in fF, as in the kit's Liberty.

=======================================  ========  =================  ==================  =========
Ports                                    Clock     Input delay (ps)   Output delay (ps)   Load (fF)
                                                   max, min           max, min
=======================================  ========  =================  ==================  =========
``vtx_in_valid``, ``vtx_in_data``        core_clk  450, 0
``vtx_in_ready``                         core_clk                     450, 0              4
``col_out_ready``                        core_clk  500, 0
``col_out_valid``, ``col_out_data``      core_clk                     500, 0              4
AHB-Lite inputs                          hclk      1,300, 0
``ahb_hreadyout``, ``ahb_hrdata``,       hclk                         1,300, 0            10
``ahb_hresp``
``core_rst_n``                           core_clk  450, 0
``hresetn``                              hclk      450, 0
``scan_en``, ``scan_in[0:6]``            core_clk  450, 0
``scan_in[7]``                           hclk      450, 0
``scan_out[0:6]``                        core_clk                     500, 0              10
``scan_out[7]``                          hclk                         500, 0              10
=======================================  ========  =================  ==================  =========

The delays count from the mean clock arrival at the block's registers, not from the clock pin. The hand-off SDC
makes this explicit. For each clock it names the register whose clock pin lies nearest that mean at every corner,
and each port delay refers to that pin. For example, the transform stage may deliver a vertex word up to 450 ps
after the ``core_clk`` edge reaches the block's registers. The block's insertion delay thus counts in the sender's
favor. The ports that have logic between the pin and the first or last flop are listed in the interface, section
Ports, and the resulting budgets inside the block are derived in the specification, section Timing budgets.

The resets also carry a bound of one core period, 1,111 ps, from the pin into their synchronizers, and no hold
check. In shift mode (``constraints/vle_shift.sdc``) every port has 3,000 ps of input or output delay on its own
clock at the 10 ns shift period, and every output a load of 10 fF.

Scan
----

The block has eight chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on ``core_clk`` and
chain 7 on ``hclk``. No chain crosses a clock, and the two clocks need no phase relation in shift either. Because
the chains are stitched by location after global placement, their lengths change slightly with each layout. Their
order and length are given in ``reports/scan_chains.txt`` of the flow's output folder, and the specification,
section Scan, describes them.

Shift runs at 100 MHz on both clocks, with ``scan_en`` high and both resets high. ``scan_en`` is also the test
enable of every clock gate, so every gated clock runs during shift. The ASAP7 scan flop has only an inverted
output. Every flop of a chain therefore inverts, and so does every inverter that hold repair puts into a chain. The
scan shift simulation (``tests/scan/run.sh``) traces each chain's parity on the final netlist, and the test
controller must allow for it. ``scan_en`` has its own tree inside the block, built to settle within one 10 ns shift
cycle.

Macros
------

The block holds 14 SRAM macros (specification, sections Memories and Macros). None of them has a pin at the block's
boundary, and the chip sees them only through the block's views. The kit has no layout for these macros, so they
remain empty cells in the block's GDS, and a chip-level GDS merge must accept empty cells named ``fake*``. Because
their Liberty views are typical only, the block's SDC derates them by 10% where other cells get 5%, and every
timing figure that passes through a macro is an estimate.

Revisions and views
-------------------

The block has three revisions, base, eco_a and eco_b, with the same ports, pins, outline, power grid and clock
tree (specification, section Revisions). The chip can take any of them without change to its floorplan.

========  ======================================  ================================================================
Revision  Final database                          Built by
========  ======================================  ================================================================
base      ``build/flow/6_final.odb``              ``make final``, the flow from synthesis to GDS
eco_a     ``build/rev/eco_a/flow/6_final.odb``    ``make eco_final``: synthesis of the patched sources, the ECO
                                                  stage ``flow/eco.tcl`` on base's final database, then the
                                                  routed ECO ``flow/eco_repair.tcl`` on its routed database
eco_b     ``build/rev/eco_b/flow/6_final.odb``    ``make eco_final``, as eco_a, on eco_a's final database
========  ======================================  ================================================================

The ECO stage leaves every cell that the revision does not add, remove or resize in its place, and the macros,
pins, power grid and clock tree cells as they are. The nets that the revision changes get new global routes. For
eco_a the router then lays every signal net again along its global routes (``flow/eco_reroute.tcl``), so that
eco_a's wiring differs from the base's throughout the block, within the same global cells and layers: routing only
ECO A's changed nets beside the held wiring of all others did not converge. For eco_b the router lays only the
changed nets, beside the held wiring of all others (``flow/eco_route.tcl``), and the whole block again only if that
stops or leaves markers; the stage's summary (``eco_summary.txt``) says which. In run eco-8, which release 1.0's
eco_b comes from, it left markers and the whole block was routed again, so eco_b's wiring also differs from eco_a's
throughout the block. ``make -j 2 signoff`` builds the
three revisions in order and signs off each one before the next one's ECO stage starts, since an ECO stage's whole-
block router and a sign-off do not fit in the machine's 48 GB together (run so-9).

``make views`` writes the hand-off views of every revision into ``build/views/REVISION``, and ``make views_base``,
``make views_eco_a`` or ``make views_eco_b`` those of one. The views are built, never committed.

==========================================  ==========================================================================
File                                        Content
==========================================  ==========================================================================
``vle.gds``                                 layout, streamed by KLayout from the final DEF with the kit's cell layouts
``vle.lef``                                 abstract with pins, supply straps and obstructions
``vle.v``                                   netlist without taps and fill, for timing
``vle_physical.v``                          netlist with taps, fill and supply connections, for layout versus
                                            schematic
``vle_ss.lib``, ``vle_tt.lib``,             timing model of each corner, from the functional constraints
``vle_ff.lib``
``vle_ss.spef``, ``vle_tt.spef``,           extracted parasitics of each corner
``vle_ff.spef``
``vle_func.sdc``, ``vle_shift.sdc``         constraints of each mode as the timer holds them, readable without the
                                            sign-off's helper script
==========================================  ==========================================================================

The corners are those of the kit's libraries, SS at 0.63 V and 100 C, TT and FF. Each timing model and each SPEF is
written in an OpenROAD session of its own with one corner loaded. With several corners loaded, the fast model got
the slow corner's clock to output and would hide hold misses at the chip. The models are written from a copy of the
functional SDC without its driving cells, because the model writer would otherwise count the clock port's driver
into every arc. The models give ``VDD`` and ``VSS`` as plain inputs without arcs, as OpenROAD's model writer does.
The kit has one extraction rule set, so the three SPEF files hold the same parasitics, and the corners differ only
in their Liberty.

``tests/views/readback.sh`` reads every view back into OpenSTA, OpenROAD and KLayout and fails on any error or
warning. It links the timing models into a top as the chip would and checks that clock to output is slower at each
slower corner. It times the netlist with each mode's SDC and every corner's SPEF, in which every driver with a load
must have parasitics, and compares the abstract's pins with the netlist's ports and the GDS with the abstract and
the physical netlist. ``make views`` runs it for each revision, and ``make views_bad_input`` shows it failing on
damaged copies of the base views.

A database that is placed but not routed gives early views with ``VIEWS_PARASITICS=estimated`` and the database
named by ``VIEWS_DB_base``. Their SPEF is estimated from the global routing guides, or from the placement where the
database has no guides, and their timing is an estimate too. The chip's clock tree must be balanced again on the
final views, because the early views' clock insertion delay differs from that of the routed block.

Sign-off status
---------------

The base revision is signed off: the whole sign-off run so-8 gave SIGNOFF PASS with 28 checks passing and an
empty pending list, on route-10's routed database after the routed ECO that split its one slow net (run reco-2):
setup +49.8 ps at SS, hold +0.8 ps at FF, power 98.4 mW at TT, static drop 1.18% on the worse rail. Its hand-off
views were built from that database and read back without an error (runs views-2 and views-3). ``make -j 2
signoff`` from a clean checkout and an empty build folder then rebuilt the base design count for count and signed
it off with the same figures (run so-9); the ECO revisions were not built in that make.

The ECO revisions have passed the sign-off's testbench, coverage and mutant checks on their RTL (run fn-5). eco_a
is signed off: on a new machine with an empty build folder, the base was rebuilt count for count at commit 22aadb1
and signed off again (run so-13), eco_a's ECO stage, routed ECO and final stage ran on it (run eco-6), and its
whole sign-off gave SIGNOFF PASS with 29 checks passing, the frozen check, equivalence and the 300-instance goal
among them (run so-14): setup +21.5 ps at SS, hold +1.7 ps at FF, no electrical miss. Both were rebuilt count for
count from an empty build folder once more and signed off again with the same figures (runs rebuild-2, so-15, eco-7
and so-16), and eco_a's hand-off views were built from that database and read back (run views-5). The issue select
path meets with 8.7 ps, less than the 120 ps that the specification kept for ECO A. eco_b is signed off: its ECO
stage placed its patch on eco_a's final database, and its changed nets, routed alone beside the held wiring of all
others, did not converge in four attempts, so the stage went on to route the whole block without a router
violation, setup +20.4 ps and hold +1.6 ps, leaving 7 electrical misses (run eco-8); its routed ECO split the one
net behind them and routed the change alone, and the final stage gave setup +20.4 ps at SS and hold +1.6 ps at FF
with no electrical miss (run eco-9). Its sign-off gave SIGNOFF PASS with 29 checks passing, frozen, equivalence
and the 300-instance goal among them (19 instances added, none moved), and its hand-off views were built and read
back (run views-6).

Each revision's figures as signed off in run so-17 (setup at SS, hold at FF, power at TT over the workload's
steady window, static drop on the worse rail at that power):

========  =======  =====  =====  =====  ============  =============
Revision  Setup    Hold   Power  Drop   Placed cells  Cell area
========  =======  =====  =====  =====  ============  =============
base      +49.8    +0.8   98.4   1.18%  76,704        11,504.4 um2
eco_a     +21.5    +1.7   97.1   1.18%  76,818        11,519.1 um2
eco_b     +20.4    +1.6   97.1   1.18%  76,837        11,521.8 um2
========  =======  =====  =====  =====  ============  =============

Slack is in ps and power in mW; the drop is 8.3 mV of the 0.7 V supply on VSS in all three.

Release 1.0 is the design, flow, constraints and sign-off configuration of commit 912e067. ``make signoff`` of that
commit, with every stage already built in the build folder for the content of its inputs, signed off the three
revisions in order, SIGNOFF PASS each (run so-17). ``make signoff`` has not rebuilt the three revisions from an
empty build folder within one session: on the machine of run rebuild-2 its pieces took about 7 h 40 min in all,
most of it whole-block detailed routing (README, Status).
