sched-3: the uniform program's first steps placed again, for one, two and four lights
=====================================================================================

hv-2 brought back every figure of the uniform program but its sustained rates with one, two and four lights. A slot
with n lights issues the main program up to the last step of light n - 1 and then its tail copy, which takes 4 steps
because pipes 0 and 3 each carry four of its multiply-adds. Light 0 ended at step 21, so one light took 26 steps
where 23 were needed. Light 0 itself needs only 12 steps of multiply-adds and 12 parameter rows, and its longest
chain (VP to Sb through both RSQ and the lookup) is 62 cycles, so light 0 could end far earlier. What held it was
hv-2's window rule that no operation may issue later than before, which lets no operation of light 1 or 2 move out
of the way.

The fixed-priority rate of a program depends only on the distances of the steps that a slot issues, and the model
gives the same figures for a bare list of distances. A distance of 7 leaves the issue idle unless seven other slots
are ready, and the end of each round under fixed priority has only a few. A flat list of 4-cycle steps gives 24.1
cycles a vertex at one light against 29.5 for 5-cycle steps, both in 23 steps.

Fix
---

``model/uniform_search.py`` now places the first 32 steps again as one block after the window rounds, with z3, in
two steps fewer. Every op of the block may take any step in its range, later than before too, and every later step
keeps its issue time and pipes. The block has these bounds:

- light 0 by step 18 and cycle 78, light 1 by step 28 and cycle 124, so slots with one and two lights leave for
  their tail copies earlier and their latency alone does not grow
- the accumulations that a tail copy reads at least 4 cycles before that cycle bound, so the copy ends at most 12
  cycles after it (at 90 and 136 cycles)
- at most 5 cycles between steps in the block
- the block's unpinned results placed on pipes within the banks [9, 3, 8, 7, 7, 6], up to the last reader of
  each result after the block

The program is allocated within the banks before the block is placed, so the pipes of the later steps are known.
The search runs 6 solver processes at once, fixed in the generator.

Results
-------

``python3 model/seqsim.py`` on the ROM of ``python3 model/schedule.py``, before (commit 577a7bb) and after, four
pipes. The rates at 3, 5, 6 and 7 lights come from the model's ``run`` at 1,000 vertices, called from a script
outside the repository.

=========================================  ====================================  ====================================
Uniform program                            before (hv-2)                         after
=========================================  ====================================  ====================================
steps for 0 to 8 lights                    6 26 35 47 59 71 83 94 102            6 23 32 45 57 69 81 92 100
T for 0 to 8 lights                        18 90 136 180 224 268 312 352 394     18 90 134 180 224 268 312 352 394
fixed priority, 1 to 8 lights              31.75 44.00 59.38 71.50 85.12 98.75   27.62 39.50 54.50 67.50 82.38 96.75
                                           112.12 122.50                         108.38 118.88
round robin, 1 to 8 lights                 26.62 35.62 47.62 59.62 71.62 83.62   23.62 32.62 45.62 57.62 69.62 81.62
                                           94.62 102.62                          92.62 100.62
L, fixed priority / round robin            1,842 / 1,128                         1,814 / 1,114
registers a slot (banks 0 to 5)            40 (9, 3, 8, 7, 7, 6)                 40 (9, 3, 8, 7, 7, 6)
step table entries                         208                                   210
=========================================  ====================================  ====================================

The figures stated before the half vector (29.8, 42.5 and 69.6 under fixed priority, 23.6, 35.6 and 59.6 under round
robin, at one, two and four lights) are met or bettered, and so are the eight-light figures. The tail copies for one
and two lights now start 5 cycles after their break, a distance that no other copy has, so one more copy of 4 steps
is stored: 100 + 92 + 18 entries where there were 102 + 92 + 14. The point program is unchanged. The arithmetic is
unchanged, so the accuracy figures stand.

The testbench's constants follow the specification: the uniform program's T at two lights (134), and the latency
bounds of 1,803 and 1,103 cycles from bank 0 write to done, in the base bench and in the ECO patches.
``python3 model/eco_cases.py`` wrote new step distances and bypass vertices for the ECO cases, and every stuck bit
still shows in a color word. ``python3 model/test_model.py`` passes. The bench on each revision
(``signoff run signoff/vle.toml --only lock,design,bench``, 38 s, and ``make eco_bench``, 62 s) passes 15, 15 and
16 runs::

   figures: bench_vertex_cycles_8l=94 ... bench_vertex_cycles_8l_spot=119       base
   figures: bench_vertex_cycles_8l=93 ... bench_vertex_cycles_8l_spot=101       eco_a and eco_b

Log of ``python3 model/uniform_search.py`` (881 s wall, beside a routing job)::

   list scheduler: 106 steps
   round from step 1: 2 of 5 windows in one step fewer, 104 steps
   round from step 10: 2 of 4 windows in one step fewer, 102 steps
   round from step 19: 0 of 4 windows in one step fewer, 102 steps
   round from step 9: 0 of 4 windows in one step fewer, 102 steps
   allocated within the banks [9, 3, 8, 7, 7, 6]
   head, steps 0 to 31 in 2 fewer with light 0 by step 18 and cycle 78, light 1 by step 28 and cycle 124: 100 steps
   allocated within the banks [9, 3, 8, 7, 7, 6]

Repeatability
-------------

A rerun does not repeat the placement. z3 returned two different models for the same text of the first window,
run twice, and hv-2's committed placement is not what hv-2's generator gives on this machine either (102 steps, but T
at one light 91 and 123.50 cycles a vertex at eight lights). A second run of this generator placed 1 of 4 windows in
its second round, 103 steps, and the block then gave 101 steps: 23, 33 and 58 steps at one, two and four lights,
28.12, 39.62, 68.88 and 119.00 cycles a vertex under fixed priority at one, two, four and eight lights, T within
hv-2's at every light count, and L of 1,828 and 1,121. So the block meets the figures from either start.

With ``tactic.default_tactic=smt`` z3 gave the same model in four runs of that window. Its window rounds reach 103
steps, the first block 101, and T at seven lights comes out at 353 cycles against 352, because light 6's last step
lands a cycle later and no rule of the rounds bounds it. A second block over the last 23 steps, with light 6 done by
cycle 340, brings it to 352: 101 steps, 23, 33 and 58 at one, two and four lights, 27.62, 39.25, 68.25 and 121.38
cycles a vertex under fixed priority, T of 18 90 127 180 224 268 312 352 394, and L of 1,828 and 1,121. Two whole
runs gave the same placement, both without the second block (660 and 618 s) and with it (772 s and the rerun). That
program's pipes, however, leave ``model/gen_cases.py`` without a vertex that shows the pipe 3 overflow fault (``no
vertex shows the overflow fault under A``), so it is not adopted, and the generator keeps z3's default strategy.

Not done
--------

39 registers a slot would need at most 27 values in the pipe banks in both programs. The new placement holds 28 at
one step of each light from light 3 on (steps 38, 50, 62 and 74), and it does not fit the banks [9, 3, 7, 7, 7, 6]
or any other 27-register split tried. No point template with 27 values has been found at the point program's rate
(sched-2), and none was searched here. The RTL change has not been synthesized or laid out.
