hv-2: the uniform program's figures back, with the half vector of hv-1
======================================================================

hv-1 made the half vector exact enough with a light nearly behind the vertex, and cost the uniform program 6 to 59
cycles of latency for a vertex alone, 130.5 cycles a vertex at eight lights under fixed priority where 123.5 were
stated, latency bounds L of 1,929 and 1,208 cycles where 1,870 and 1,149 were stated, and three registers a slot
(41, 47.9% utilization at the floorplan against the plan's 46% within 1.5 points). Its operation list held the
distance d = RCP(ri) ahead of the attenuation, zd ahead of hh and RSQ(hh), and three values more through RSQ(dd):
dd1, nv1 and the vertex's Nz / 2. This change keeps the half vector and its accuracy, changes the operation list in
three places, and places the uniform program's steps with the z3 solver.

Operation list
--------------

Each change is exact in real arithmetic:

::

   kr  = k1 * ri + k2                 the attenuation sum k0 + k1 d + k2 dd taken as dd kr + k0, since d = dd ri
   den = dd * kr + k0
   nzr = Nzh * ri                     Nz / 2d, beside zd
   nhr = nzr * hh + nv1               N.h = nv1 + Nz hz with hz = hh / 2d
   sv0 = Sx * VPx,  svz = Sz * VPz    S.VP with parameter row 1 read in two steps (uniform program only)
   sv1 = Sy * VPy + sv0,  sv = svz * 1 + sv1
   A   = Acs * 1 + 0                  in light 0's vertex program: the ambient accumulator starts at Acs, and the
                                      tail loses u = A + Acs

- The distance and its RCP go. The attenuation takes two multiply-adds after ri, where release 1.0 took three and
  hv-1 a special operation and two, and the point program keeps 36 multiply-adds a light with 5 special operations.
- nhr no longer waits for hz2 = hh ri: it is ready 5 cycles after hh, before rh.
- S.VP reads row 1 in two steps, so a uniform light needs 11 parameter-row steps where it needed 12.
- The tail's last 12 multiply-adds need two rows (Ef and Eb) where three were needed; Acs is read once, in light 0's
  steps, where the pipes are free. With no light, the tail copy still forms u = 0 * 1 + Acs.

The longest path of a light is unchanged, 76 cycles from its first operation to the end of the tail.

Accuracy
--------

``python3 model/vle_model.py`` on the new list (60 scenes of 50 vertices a row) gives the same worst errors as hv-1
in every row of both programs, 1 step up to exponent 50 and 3 and 4 at 128; the mean errors moved by at most
0.0002 (the specification's table, section Accuracy). The bench's behind cases pass (fn-9).

Point program
-------------

``model/template_search.py`` at interval 9, span 28, three temporaries a pipe bank and three special values found a
template in about 20 minutes of z3. The searches with fewer values in flight (two temporaries in one bank, spans 28
to 30) came out unsat or stopped undecided. With the vertex program's three new operations in light 0's free
places and the shorter tail, the point program improves on every figure:

======================================  ===================================  ===================================
Four pipes, point program               before (hv-1)                        after
======================================  ===================================  ===================================
steps at 8 lights                       93                                   92
T for 0 to 8 lights                     18 122 158 194 230 266 302 338 369   18 113 149 185 221 257 293 329 365
cycles a vertex, fixed / round robin    94.12 / 93.62                        93.12 / 92.62
registers a slot (banks 0 to 5)         41 (9, 4, 8, 7, 7, 6)                40 (9, 3, 8, 7, 7, 6)
======================================  ===================================  ===================================

Uniform program
---------------

The list scheduler alone could not reach the figures. A sweep of its light release (40 to 47 cycles), fill
patience and a cap on held temporaries, and ten simulated annealing chains of about 20 minutes over release
vectors, per-operation priority offsets and a pass that removes steps, stopped at 105 steps (S) with T at 8 lights
near 400, which gives L of about 1,890 and 1,155 cycles. Modulo templates found with z3 with their own step
distances (interval 11, period 44 cycles) reached 100 steps and 121.1 cycles a vertex, but a light then finishes
late: T for one light was 104 and 110, against 96, and bounds that would bring it near 96 were unsat.

``model/uniform_search.py`` therefore starts from the list scheduler (light release 44 cycles, patience 2, 106
steps) and places windows of 18 steps again with z3 in one step fewer, with no operation later than before except
the last light's and the tail's, up to a last issue at 394 cycles, and with at most 28 values held in the pipe banks
and 3 in the special bank at any step. Windows run side by side in rounds of up to 5; the committed run took 11.5
minutes on 13 workers and went from 106 to 104, 102, then two rounds with no step removed (log below). The unpinned
results were then fitted into the point program's banks. ``python3 model/seqsim.py`` on the generated ROM:

========================================  =====================================  =====================================
Four pipes, uniform program               before the half vector (e961b68)       after
========================================  =====================================  =====================================
steps at 8 lights                         103                                    102
T for 0 to 8 lights                       18 96 141 186 231 276 321 366 408      18 90 136 180 224 268 312 352 394
latency alone at the ports, 1 to 8        116 161 206 251 296 341 386 428        110 156 200 244 288 332 372 414
cycles a vertex, 8 lights, fixed / RR     123.50 / 103.62                        122.50 / 102.62
L, fixed priority / round robin           1,870 / 1,149                          1,842 / 1,128
steps at 1, 2 and 4 lights                23, 35, 59                             26, 35, 59
cycles a vertex, 1, 2, 4 lights, fixed    29.8, 42.5, 69.6                       31.8, 44.0, 71.5
cycles a vertex, 1, 2, 4 lights, RR       23.6, 35.6, 59.6                       26.6, 35.6, 59.6
========================================  =====================================  =====================================

Every figure that the uniform program had before the half vector comes back or improves, except the sustained
rates with one, two and four lights (the last three rows). Light 0's chain is one multiply-add longer than it was
(zd before hh), and its last accumulations now end at step 21, so a slot with one light runs 26 steps where it ran
23. A pass that asked the solver to end each light count's steps one step earlier, window by window, found no
placement (the chain from nh through both lookups to Sb has no room to move), and it is not in the generator.
These rates stay worse than before the half vector, and the sustained rate with one light is also worse than hv-1's
(30.5 fixed, 23.6 round robin).

The step table holds 208 entries. At most 28 values are held in the pipe banks at once in both programs; 39
registers would need both at 27, which no point template found and no window of the uniform program reached (one
trial, 120 s a window).

Synthesis and floorplan of the changed RTL in a flow folder of their own (``make floorplan`` with its own
``FLOW_OUT``): 75,287 standard cells and 13,137 flops, whose cells and macros fill 47.2% of the fixed core at the
floorplan, before taps. The floorplan check and the design metrics count the taps too, and in CI on the commit of
this change they read 47.7% on the scan-inserted floorplan, 0.2 points over the plan's 46% and 1.5 points (hv-1's
41 registers gave 47.9%, release 1.0's 38 gave 46.7%). The utilization stays open in the pending list.

Log of ``python3 model/uniform_search.py``::

   list scheduler: 106 steps
   round from step 1: 2 of 5 windows in one step fewer, 104 steps
   round from step 10: 2 of 4 windows in one step fewer, 102 steps
   round from step 19: 0 of 4 windows in one step fewer, 102 steps
   round from step 9: 0 of 4 windows in one step fewer, 102 steps
   allocated within the banks [9, 3, 8, 7, 7, 6]

Sources: ``python3 model/uniform_search.py`` (the placement and the log above), ``python3 model/schedule.py``,
``python3 model/seqsim.py`` (cycles a vertex, 1,000 vertices a stream), ``python3 model/vle_model.py`` (accuracy),
and the z3 runs of ``model/template_search.py`` named above. The sweeps, the annealing, the modulo templates and the
light count pass ran from scripts outside the repository against the model of this change.
