fn-8: light behind the vertex, short core reset pulses, and the workload window
===============================================================================

Commit 2f9705f mended two faults that no bench run had shown. With the light nearly behind the vertex, the old
operation list formed the half vector from hh = VPz × 2 × ri + 2 and nhr = Nz + N·L, two sums of nearly equal
values, so the specular term came out far too small. Separately, the look-back assertions of the specular lookup
in ``vle_orf`` fired after a core reset shorter than their 6 and 7 cycle windows. Three changes to the bench
follow, and each was run on the design before the mend (e961b68) as well as on the current one. We also moved
the workload figure onto whole rounds of eight color words, because its old window ended mid-round under round
robin and read below the step count.

The sign-off's bench takes at most twelve runs, and base already had eleven, so the two new checks live in the
numeric run (the light behind the vertex) and in the core_reset run (the short pulses) and not in runs of their
own. They were first written as runs of their own, behind (seed 13) and reset_pulse (seed 12), and the sign-off's
design check then failed on the run count (``fail bench/runs: 13 runs (at most 12)`` on eco_a). Both forms were
run on e961b68, with the lines below.

The e961b68 runs used a second worktree at that commit with the new ``tb/``, ``tests/cases/``, ``design.json`` and
``tests/bench.sh`` copied in, and only the two new runs were judged there. The ECO runs used copies patched by hand
with ``eco/eco_a.patch`` and then ``eco/eco_b.patch``, because eco_b's ``design.json`` hunk no longer applies
after the new runs. Its saturation_flag run was added to the copy by hand. Every run is ``tests/bench.sh`` at
1.111 ns.

Light behind the vertex
-----------------------

The numeric run, after its own case, lights the cases ``behind_reproducer``, ``behind_16``, ``behind_50`` and
``behind_128`` (see ``tests/cases/README.rst``). Light 0 sits 0.05 to 4.5 degrees off the view axis behind the
vertex, as a directional light or a point light, with normals at +H and -H and 0.01 to 0.08 from them, at shininess
16, 50 and 128 on both faces. Every channel is compared with ``reference_channels`` within 1 step (primary colors,
and secondary colors up to exponent 50), 6 steps (secondary colors at 128) or 0 (alpha). These cases write both
specular tables in full, so a datapath that reads other entries than the model still finds the host's values.

On e961b68 the run failed on the reproducer, the second vertex likewise on the back face::

   ERROR [core cycle 12436, hclk cycle 5527] reference: vertex 0 (case vertex 0, state behind_reproducer A) front secondary red 4, reference 255, limit 6
   behind: 263 color words of 7 states, 4208 channels against the reference, 304 over the limit

and in the numeric run that now holds it, whose own case matched on e961b68 as well::

   ERROR [core cycle 23219, hclk cycle 10319] reference: vertex 246 (case vertex 0, state behind_reproducer A) front secondary red 4, reference 255, limit 6
   run numeric: 509 color words checked, 58473 core cycles, 304 errors

The misses were in every state except behind_50 A, whose directional light is 4.5 degrees off the axis. There
the old list's largest difference was 1. On the current design the largest differences were 0 (reproducer), 1
(shininess 16 and 50) and 3 (128), with no miss.

The specular products of these cases stay between 0.4 and 0.6, the range of the specification's accuracy table.
A probe with the host's table rule and an exact N·H found that near a highlight the table's linear interpolation
alone reaches 2 steps at exponent 50 and 7 at 128 when the product is 1.0, so the figures do not hold there. No
case tests that region. Read against x^s itself, before the 8-bit conversion, the lookup of the host's table is off
by at most 0.11, 1.09 and 6.21 steps at exponents 16, 50 and 128, the last two near N·H = 0.998 (x in steps of
7/65536); the conversion to 8 bits adds up to one step.

Short core reset pulses
-----------------------

After its own resets the core_reset run streams the case ``reset_8l`` (eight point lights, two-sided, 72 vertices in
flight) and pulls ``core_rst_n`` low across 0 to 4 core edges, three times each, at random points in the cycle (0.25
to 4.6 ns). That gives 2 to 6 core reset edges. The bench checks the edge count of each pulse. After each pulse the
host waits until the fabric shows the reset (KNOWN low, PENDING high), then waits for KNOWN with PENDING low. It
checks version 0 with nothing armed and no LOST, and then swaps the lights back in. Every color word after the
recovery is checked against the model.

On e961b68 the run of its own stopped at the first pulse, 253 ps long with no core edge inside it, and the
core_reset run that now holds the pulses stopped likewise::

   [18816000] %Error: vle_orf.sv:413: Assertion failed in vle_tb.dut.u_orf.spec_latency: 'assert' failed.
   [28767000] %Error: vle_orf.sv:413: Assertion failed in vle_tb.dut.u_orf.spec_latency: 'assert' failed.

With the committed case, one color word fails before that (``color mismatch: vertex 23``, back secondary red
0x16 against 0x15), because its expected words come from the new operation list. With ``reset_8l`` regenerated
from e961b68's own model, the assertion is the only failure. With each pulse length run alone (a temporary plusarg
in that worktree only), every length from 2 to 6 reset edges fired the assertion within its three pulses. Not
every pulse fired it, because a pulse fires it only while a lookup sits in the look-back window. The bench cannot
see the lookups, so it relies on a full engine at each pulse. On the current design all 15 pulses passed, with 1,552
color words checked in the run of its own and 2,891 in the core_reset run.

Workload window
---------------

The workload run now fails when its window takes fewer core cycles than 93 a vertex, the point program's steps
at eight lights (specification, section Throughput and latency). With that check and the old window, vertices 24
to 151, eco_a failed::

   workload: vertices 24 to 151 took 11242 core cycles
   ERROR [core cycle 26303, hclk cycle 11689] workload: 11242 core cycles for 127 vertices, below 93 steps a vertex

The window is now 24 to 144, 15 rounds of eight, and the power window (``workload_from_ns``, ``workload_to_ns``)
follows it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - e961b68
     - base
     - eco_a
     - eco_b
   * - numeric with the behind cases (seed 7)
     - fails, 304 channels over the limit
     - passes, largest difference 3
     - passes
     - passes
   * - core_reset with the pulses (seed 4)
     - fails, spec_latency at the first pulse
     - passes, 15 pulses
     - passes
     - passes
   * - workload, old window 24 to 151
     - not run
     - 12,047 cycles, FIGURE 95
     - 11,242 cycles, FIGURE 89, fails the 93-step check
     - not run
   * - workload, window 24 to 144
     - not run
     - 11,295 cycles, FIGURE 95
     - 11,235 cycles, FIGURE 94
     - 11,235 cycles, FIGURE 94
   * - all bench runs
     - not run
     - 11 of 11, 9.7 s
     - 11 of 11 (sign-off bench, 15 of 15 items)
     - 12 of 12 (16 of 16 items)

``python3 model/test_model.py`` passed, including the reproducibility of every generated case. With the new checks
inside the numeric and core_reset runs the whole base bench took 9.7 s under ``tests/bench.sh`` against the budget
of 40 s (8.6 s before this change; the runs vary by a few tenths from one run to the next, and by more beside a
layout run).

``signoff run signoff/vle.toml --only lock,design,bench,coverage,mutants`` on base, beside the base flow's global
routing, passed every check: coverage 100% of lines and branches (three points left out by the two written
exclusions), mutants 29 of 30 and 19 of 20. The draw follows the RTL's text, so the new operation list and the
qualified assertions brought a new draw. Its survivors are the step fetch's valid flop set in reset (control, as
before, fn-6) and a register clock gate's test enable stuck at 0, which changes nothing while ``scan_en`` is low,
as it is in every functional run. ECO revisions: ``make eco_bench`` passed (lock, design and bench) on both.
