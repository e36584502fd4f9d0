fn-6: the exact latency of every vertex alone, and the two control survivors
=============================================================================

Before this run the mutants check caught 18 of 20 control mutants on base, eco_a and eco_b (fn-4, fn-5). The two
survivors, as the check's draw names them::

   survivor 96 (control): rtl/vle_seq.sv:207: bit 0 of a constant inverted in 'fetch_valid <= 1'b0;', in the logic of u_seq.fetch_valid
   survivor 100 (control): rtl/vle_seq.sv:412: u_seq.g_slot[0].load stuck at 0 as the condition of 'end else if (load) begin', in the logic of u_seq.slot_family

Both were drawn again, unchanged, by ``signoff run signoff/vle.toml --only lock,design,bench,mutants`` on commit
8505d29 (its own output folder), before the change below.

Survivor 100: slot 0's program family
-------------------------------------

With the fault, slot 0 keeps the program family bit that it had at power-up and never loads the family of its
vertex, while its first steps, count and pending step do load. The family decides where a vertex with fewer than
eight lights leaves its main program for the tail (the break check of the step fetch). A slot 0 vertex whose draw
has the other program then misses its break and runs the predicated steps of every light up to the eighth, which
write nothing: its colors are right and it is late. The bench checked an exact latency only on eight vertices
with eight point lights at the end of the workload run, which have no break, and the latency bound that the
starvation runs check is far above the lost cycles.

The specification (section Throughput and latency) now gives the exact latency of a vertex alone for every light
count and both programs: T cycles from the bank 0 write to the last issue, from the sequencer model on the
generated program at four pipes, and 5 + T + 9 + 6 at the ports. The bench checks it on every vertex that is
alone in the engine from its link transfer to its color word (nothing in flight when it came, nothing came after
it), in every run, and the lightmix run fails unless at least eight such vertices with fewer than eight lights
ran each program. Its two draws sent one vertex at a time (35 vertices with four spot lights, two-sided; 15
with two point lights, one-sided) now keep that limit after the next draw starts. Before, each lost it as soon as
the next draw started: only 11 uniform and 4 point program vertices went alone in the whole run, and the new count
check failed on that bench, which is how it was seen to fail.

Survivor 96: the step fetch's reset value
-----------------------------------------

With the fault, the step fetch's valid flop is set during reset, so one step fetch issues in the first cycle after
the reset ends: slot 0 at pc 0, the first step of the uniform program. Read off the generated step table, that
step holds three multiply-adds of light 0 and no special-function operation, and the fetch count is 0 in that
cycle (no slot is granted during reset, so the count that the fetch takes is 0), so the write predicate (a tag below the count, or the tag 15 of the
per-vertex operations) is false for all three and nothing is written. The fetch also leaves slot 0's next step,
its valid bit and its pending step set, and slot 0 is not running; the load of its first vertex writes all three
before they are read. So, by this reasoning, no output changes in any cycle, and no test can catch the fault. The
check's proof did not decide it within its time on base and on eco_b, where it stays a survivor, and on eco_a it
proved the same mutant equivalent and drew another in its place (caught). The reasoning was not checked by a
proof of the project's own.

Results
-------

``tests/bench.sh`` on base passes all 11 runs. The mutants and coverage checks through the sign-off, each with
its own output folder (``--only lock,design,bench,mutants`` and ``--only lock,design,bench,coverage`` on base,
``make eco_function`` for the revisions, with the ECO patches regenerated for the new bench):

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco_a
     - eco_b
   * - mutants, all
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 19 of 20 (was 18)
     - 20 of 20, 4 proved equivalent (was 18)
     - 19 of 20 (was 18)
   * - survivor
     - 96 (fetch valid reset)
     - none
     - the same mutant (95 in its draw)
   * - lines, branches covered
     - 1,601 of 1,601, 903 of 903
     - 1,612 of 1,612, 908 of 908
     - 1,621 of 1,621, 912 of 912
   * - ``bench_vertex_cycles_8l``
     - 95
     - 89
     - 89
   * - lightmix: vertices alone checked, point / uniform program
     - 29 / 69
     - 48 / 80
     - 48 / 80
   * - lightmix run, core cycles
     - 41,868 (was 30,163)
     - 45,894
     - 45,894

Survivor 100 is now caught by the lightmix run on every revision. On base::

   ERROR [core cycle 26568, hclk cycle 11807] vertex 368 alone (lightmix_spot_2 B, 2 lights, uniform) took 428 cycles, expected 161

428 cycles is the eight-light latency of the uniform program. Every alone vertex checked took exactly the
specification's latency on the three revisions without a mutant. The workload run is unchanged (168 color words,
29,515 core cycles), and all eleven runs of the base bench took 4.4 s in the bench script. The ECO patches change
only in their bench sections: applied in order to the new sources they give the revisions' RTL byte for byte as
before, so no layout changes. No other draw (``--seed``) and no gate-level run of the new bench were made.
