fn-3: coverage, mutants and the four-state reset run
====================================================

The testbench of commit c0a5098 through ``signoff run --only lock,design,bench,coverage`` and then
``--only mutants``, and the four-state reset run ``tests/reset4/run.sh``.

The first coverage run left five lines and four branches of the RTL unreached: 99.69% of lines (1,601 of 1,606)
and 99.56% of branches (902 of 906). Two of them needed stimulus, and the numeric case gained it: a state with the
spot bit set and no light enabled, which reaches the uniform program's no-light tail, and an EXP2 argument between
-128 and -126, which reaches the EXP2 flush. The other two cannot be reached, and are excluded with their reasons:

::

   note: 1 of 1063 points left out, in vle_sfu_rom: The table select takes only the five table codes 0 to 4 ...
   note: 2 of 1063 points left out, in vle_sfu: No argument rounds past the largest FP24 value outside the special cases ...
   lines     100 % (at least 90), 1601 of 1601 covered
   branches  100 % (at least 90), 903 of 903 covered

Mutants still meet their bars, the first only just:

::

   all       86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control   90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

The four survivors of the first draw are those of fn-2: two FMA faults in pipe 3 (``vle_fma.sv`` lines 165 and
333) and two SFU offset bits (``vle_sfu.sv`` lines 181 and 138). A search of 2,000 vertices through the model
found that inverting the LOG2 offset bit changes a color word for about one vertex in 2,000, and clearing the EXP2
offset bit changes none. No case for them has been added yet, so one more survivor would fail the check.

The four-state run (Icarus, every flop unknown at the start) held both resets for 40 core cycles and found no
unknown value on ``vtx_in_ready``, ``col_out_valid``, ``ahb_hreadyout``, ``ahb_hresp`` or ``scan_out`` from the
third clock edge after each reset pin fell, as the specification states. Judged one edge earlier, ``vtx_in_ready``
and ``col_out_valid`` are still unknown. With the color link valid's reset removed in a copy of the RTL, the run
fails on ``col_out_valid``, as it must. It does not cover a core or fabric reset alone in mid-traffic, which the
testbench's reset runs do on two-state values.
