hv-1: the half vector without cancellation
==========================================

With a light nearly behind the vertex, L is near -e and the operation list lost the specular term. It formed the
squared length of L + e as hh = VPz * 2 * ri + 2 and N.(L + e) as nhr = Nz + N.L. Lz and ri are rounded to about
2^-16, and through those subtractions that becomes a relative error of about 2^-16 / (1 + Lz) in N.H, about 9% at
0.75 degrees, which the specular power then raises to its exponent. In the reproducing case (a directional light
0.75 degrees off the view axis behind the vertex, N = H, shininess 128) the front secondary color came out as 4
where 255 is due. The RTL executed the list as written, so the list was at fault, in the model and in the generated
schedule alike.

Fix
---

The list now takes h = VP + d e = (VPx, VPy, hz) with hz = d + VPz and never forms that sum. Because
hz (d - VPz) = dd1 and hz + (d - VPz) = 2d, hz = (dd1 + hz^2) / 2d. The list evaluates the right side with
zd = d + VPz in one rounding (zd = dd * ri + VPz). Where zd is poorly known it is small next to the root of dd1,
so its error enters squared and nothing cancels:

::

   zd  = dd * ri + VPz
   hh  = zd * zd + dd1          |h|^2 = 2 d hz
   hz2 = hh * ri                2 hz
   rh  = RSQ(hh)
   nhr = Nzh * hz2 + nv1        N.h
   nh  = nhr * rh

That is five multiply-adds where there were four, and the point program had no multiply-add to spare: at four
pipes its template issues 36 a light every 9 steps, and one more would have made the interval 10 and the program
101 steps, past the goal of 99. So d = dd * ri became d = RCP(ri), a special operation, and Nz / 2 comes from a
vertex program of two operations (half = RCP(2), Nzh = Nz * half) that program light 0 runs once a vertex in the
free places ahead of light 1. RCP(ri) never sees +0, since RSQ returns at least 2^-64, and RCP(2) is exactly 0.5,
so eco_b's SATURATED still counts the attenuation reciprocals alone.

A probe outside the repository compared N.H from the old and new lists (FP24, the model's arithmetic) with double
precision on 20,000 random lights and normals, half of them within 0.3 of +-H: the worst error fell from 294 ulp
of 1.0 to 1.88. On 6,000 cases of the reproducer's kind (light 0.05 to 4.5 degrees behind, N within 0.08 of +-H)
the old list was wrong by up to 255 steps at exponents 16, 50 and 128, and the new one by at most 0.19, 0.61 and
1.53 steps before the table lookup.

Schedule
--------

``model/template_search.py`` found the point template again at span 28 with four special values in flight (three
before), 36 multiply-adds and 6 special operations a light. The uniform program's list schedule keeps its 103
steps at a light release of 51 cycles, the setting that fits the point program's register banks.

======================================  ==========================  ==========================
Four pipes                              before                      after
======================================  ==========================  ==========================
registers a slot (banks 0 to 5)         38 (9, 3, 6, 7, 7, 6)       41 (9, 4, 8, 7, 7, 6)
step table                              207                         207
point program, steps and T at 8 lights  93, 369 cycles              93, 369 cycles
uniform program, steps and T            103, 408 cycles             103, 467 cycles
point, cycles a vertex (fixed, RR)      94.12, 93.62                94.12, 93.62
uniform, cycles a vertex (fixed, RR)    123.50, 103.62              130.50, 103.62
======================================  ==========================  ==========================

Three more registers a slot (576 flops and their select logic) raised the utilization at the floorplan from 46.7%
to 47.9% of the fixed core, over the plan's 46% within 1.5 points (CI on commit be6a378, and route-11). A schedule
of 39 registers would come within it, so we searched for point templates with fewer values in flight, each search
a ``model/template_search.py`` run with z3:

======================================================  =========================  ==========================
Template (span, special values, temporaries by bank)    Registers a slot if found  Result
======================================================  =========================  ==========================
28, 3, 2 3 3 3 and 3 3 3 2                              39                         unsat (21 s, 13 s)
29, 3, 2 3 3 3 / 3 3 3 2 / 3 3 3 3                      39, 39, 40                 unsat (295 s, 173 s, 176 s)
29, 4, 2 3 3 3 and 2 3 3 2                              40 and 39                  unsat (261 s, 155 s)
28, 4, 2 3 2 3 and 3 3 2 2                              39                         unsat (18 s, 9 s)
30, 3, 2 3 3 3 / 30, 4, 2 2 3 3                         39                         unsat (2,386 s, 1,537 s)
30 and 31, 3 and 4, four more of 10 or 11 temporaries   39 or 40                   stopped undecided
======================================================  =========================  ==========================

A variant of the list that takes hz2 from RCP(d) in place of ri, which ends ri's life earlier, was unsat as well at
span 28 (special 3 and 4) and at span 29 with 2 3 3 3 and 2 2 3 3. The utilization stands open in the pending list
with its figure.

The cycles per vertex are ``python3 model/seqsim.py`` on the generated ROM. The uniform program's longer T raises
its fixed-priority rate and its latency bounds (1,918 and 1,197 cycles from the bank 0 write to done under fixed
priority and round robin), which the bench's bounds and lone-vertex table now follow. The goal covers the point
program, which is unchanged in steps and cycles.

Accuracy
--------

``python3 model/vle_model.py`` (60 scenes of 50 vertices a row) before and after, worst error in 8-bit steps:

=================================  =========  ==============  ==============  ==============  ==============
Exponents                          Normals    uniform before  uniform after   point before    point after
=================================  =========  ==============  ==============  ==============  ==============
0 to 16                            random     1               1               1               1
0 to 16                            highlight  1               1               1               1
0 to 50                            random     1               1               1               1
0 to 50                            highlight  1               1               22              1
0 to 128                           random     1               1               1               1
0 to 128                           highlight  4               3               26              3
128 everywhere                     random     3               3               3               3
128 everywhere                     highlight  6               4               6               4
=================================  =========  ==============  ==============  ==============  ==============

The point program's 22 and 26 were the back-face case that the README listed as open. The bench cases were
generated again from the new list, and ``python3 model/test_model.py`` passed, its reproducibility tests among
them. The layout of every revision follows from the new ROM and is rebuilt in the runs after this one.
