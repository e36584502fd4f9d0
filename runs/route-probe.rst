route-probe: the routing step's checker on a signed-off database
================================================================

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
