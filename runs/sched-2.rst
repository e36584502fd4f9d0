sched-2: a point template with fewer values in flight, for 39 registers a slot
==============================================================================

The floorplan fills 47.7% of the fixed core with hv-2's 40 registers a slot, 0.2 points over the plan's 46% within
1.5 points (pending list). 39 registers would come within it. The point program's banks are [9, 3, 8, 7, 7, 6]:
bank 2 holds its four accumulators, three temporaries of the template and the vertex value Nzh, which lives through
every light. Both programs must therefore hold one value fewer in the pipe banks, so that the point template needs
11 temporaries in place of 12.

Two searches of ``model/template_search.py``'s encoding (interval 9, three special values, the tail after the
last light) ran beside route-12's detailed routing, each one z3 process with a limit of 9,000 s:

======================================  ===============  =====================================================
span, temporaries by bank               result           program built from it
======================================  ===============  =====================================================
31, 2 3 3 3                             sat in 8,791 s   point banks [9, 3, 7, 7, 7, 6], 39 registers; 95
                                                         steps, 377 cycles at eight lights; 96.12 cycles a
                                                         vertex under fixed priority
31, 3 3 3 2                             undecided at     -
                                        9,000 s
======================================  ===============  =====================================================

The program was built with ``model/schedule.py`` and timed with ``model/seqsim.py`` in a scratch copy of the
repository with the found template in place of the committed one. It is not adopted:

- The point program would take 96.12 cycles a vertex under fixed priority, against 93.12 now and 94.12 stated before
  the half vector; the point program's figures are to be kept.
- The uniform program's committed placement still needs 8 registers in bank 2, so the ROM would stay at 40 registers
  unless ``model/uniform_search.py`` also found a placement within [9, 3, 7, 7, 7, 6] that keeps its figures, which
  was not run.

Spans 28 to 30 with 11 temporaries were unsat or undecided in hv-1 and hv-2. The utilization stays open.
