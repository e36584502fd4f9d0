route-probe: the routing step's checker on a signed-off database, and a trial without keep-outs
===============================================================================================

Run
---

``flow/eco_check.tcl`` of commit 912e067, in a copy outside the repository that skips the names of the list that
are not in the database (where the script fails on them), on eco_a's final database (eco-7, which the sign-off's
routing check passed in so-16 and so-17), with the 54 nets of eco_b's ECO stage routing list (eco-8: the 50 changed
nets and 4 held nets that its attempts released) as the routed nets. 3 threads, beside so-17's sign-off of base.
Its command, from the repository's root::

    FLOW_OUT=OUT ECO_DRT_THREADS=3 ECO_CHECK_DB=build/rev/eco_a/flow/6_final.odb \
        ECO_DRT_NETS=build/rev/eco_b/flow/eco_nets.txt ECO_CHECK_REPORT=OUT/reports/check.rpt \
        openroad -no_init -no_splash -exit COPY_OF_eco_check.tcl

Result
------

::

    router's checker: 1 markers between routed and held nets, 321 in all, in 10 windows of 30 um (250 s)

    violation type: Lef58EolKeepOut
        srcs: net:_012047_ net:net9323
        bbox = (36.9180, 123.6910) - (36.9360, 123.6910) on Layer M3

The sign-off's routing check, which runs the same router's checker over the whole die and leaves out markers at its
tiles' edges, found none on this database. So the windowed checker of the routing step reports markers that the
sign-off does not: 321 over these ten windows, one of them between two nets, with a box of zero height. In an ECO
attempt a marker of that kind, between a routed and a held net, is counted and becomes a keep-out that the router
did not need. The eco-8 attempts' markers were not compared with the sign-off's, since their databases were not
kept; it is not known how many of them were of this kind.

Trial: held nets near the markers routed with the change, in place of keep-outs
-------------------------------------------------------------------------------

A second trial, also outside the repository, on eco_b's final database (eco-9): the wires of eco_b's 50 changed
nets (eco-8) were destroyed, their guides kept, and a copy of ``flow/eco_route.tcl`` of commit 912e067 routed them
on 4 threads with one change: after each attempt, no keep-outs; instead every held signal net named by a marker of
the router or of its checker, and every held signal net with a wire on the marker's layer within 0.3 um of a
marker, lost its wires and was routed with the change in the next attempt (at most six attempts, the first five
capped at five router iterations).

=======  ======  ==================  ==================================  ================================
attempt  nets    router's markers    checker's markers (routed to held)  held nets released for the next
=======  ======  ==================  ==================================  ================================
1        50      0                   8, all Corner Spacing               51
2        101     0                   15                                  122
3        223     0                   25, all Corner Spacing              139
4        362     stopped             -                                   -
=======  ======  ==================  ==================================  ================================

Each attempt took 11 to 21 minutes with the checker (4 threads, beside CI). The router cleared its own markers in
every attempt, and the checker found more corner-spacing misses between the routed and the held nets each time,
since every released net brings new line-ends next to held wiring; the trial was stopped in attempt 4. Releasing
neighbors therefore diverges, as reco-2's single release did, and the routing step keeps its keep-outs. The cause
lies in the router, which leaves corner spacing against the held nets' special wiring unchecked (its own markers
are zero while the checker, reading the same wires as regular wiring, finds them); a method that lets the router
see the held nets as regular wiring without routing them again is what would remove it.
