views-5: hand-off views of eco_a
=================================

Run
---

``make -o build/rev/eco_a/flow/6_final.odb views_revision VIEWS_REVISION=eco_a
VIEWS_DB=build/rev/eco_a/flow/6_final.odb VIEWS_THREADS=3`` of commit 0f993a8 on eco-7's final database, the one
that so-16 signed off, on 3 threads beside eco_b's ECO stage, on the machine of rebuild-2. ``-o`` keeps make from
walking back through eco_a's flow, whose stamps the running make had written. 890 seconds in all.

=============  ========  ==============================================================================
session        seconds   result
=============  ========  ==============================================================================
layout         17        ``vle.lef``, ``vle.v``, ``vle_physical.v`` and the DEF
gds            19        ``vle.gds``, 157 MB
spef_ss        43        extracted parasitics, one session a corner
spef_tt        41
spef_ff        40
model_ss       79        timing models, one session a corner
model_tt       89
model_ff       78
sdc_func       120       the constraints of each mode as the timer holds them
sdc_shift      115
readback       249       every view read back: PASS liberty, timing_func, timing_shift, physical, gds
=============  ========  ==============================================================================

The readback's figures (from ``build/views/eco_a/logs/readback.log``)::

    clock to vtx_in_ready: 484.3 at SS, 357.5 at TT, 285.0 at FF
    clock to col_out_valid: 468.4 at SS, 345.0 at TT, 274.1 at FF
    clock to col_out_data[0]: 477.1 at SS, 348.9 at TT, 277.3 at FF
    clock to ahb_hreadyout: 319.5 at SS, 232.9 at TT, 183.3 at FF
    clock to ahb_hrdata[0]: 328.5 at SS, 232.3 at TT, 175.8 at FF
    clock to scan_out[7]: 302.5 at SS, 224.8 at TT, 180.0 at FF
    func ss: worst max slack 21.5
    func tt: worst max slack 301.0
    func ff: worst min slack 1.7
    shift ss: worst max slack 837.8
    shift tt: worst max slack 925.8
    shift ff: worst min slack 2.1

The functional worst slacks equal eco_a's sign-off (so-16: setup +21.5 ps at SS, hold +1.7 ps at FF). The port
timing differs from the base's (views-4) by up to 5 ps, since eco_a's whole block was routed again (eco-7). Each
timing model and each SPEF was written in a session of its own with one corner loaded, and the models from a copy
of the functional SDC without its driving cells. The damaged-view readback (``make views_bad_input``) was not run
again here: it works on the base's views, and failed on each damaged copy in views-4. eco_b's views were not built,
since eco_b's final database was not reached in the session.
