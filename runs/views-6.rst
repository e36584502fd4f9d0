views-6: hand-off views of eco_b
=================================

Run
---

``make -o build/rev/eco_b/flow/6_final.odb views_revision VIEWS_REVISION=eco_b
VIEWS_DB=build/rev/eco_b/flow/6_final.odb VIEWS_THREADS=3`` of commit 912e067 on eco-9's final database, the one
that so-17 signed off, on 3 threads beside so-17's sign-off of eco_a, on the machine of rebuild-2. ``-o`` keeps
make from walking back through eco_b's flow, which the sign-off's make was reading. 1,067 seconds in all.

=============  ========  ==============================================================================
session        seconds   result
=============  ========  ==============================================================================
layout         19        ``vle.lef``, ``vle.v``, ``vle_physical.v`` and the DEF
gds            19        ``vle.gds``, 157 MB
spef_ss        50        extracted parasitics, one session a corner
spef_tt        47
spef_ff        55
model_ss       113       timing models, one session a corner
model_tt       104
model_ff       90
sdc_func       144       the constraints of each mode as the timer holds them
sdc_shift      140
readback       286       every view read back: PASS liberty, timing_func, timing_shift, physical, gds
=============  ========  ==============================================================================

The readback's figures (from ``build/views/eco_b/logs/readback.log``)::

    clock to vtx_in_ready: 484.4 at SS, 357.8 at TT, 285.3 at FF
    clock to col_out_valid: 468.1 at SS, 345.1 at TT, 274.6 at FF
    clock to col_out_data[0]: 473.6 at SS, 347.0 at TT, 276.5 at FF
    clock to ahb_hreadyout: 320.4 at SS, 233.5 at TT, 183.7 at FF
    clock to ahb_hrdata[0]: 326.4 at SS, 231.0 at TT, 174.9 at FF
    clock to scan_out[7]: 305.1 at SS, 226.8 at TT, 181.6 at FF
    func ss: worst max slack 20.4
    func tt: worst max slack 302.2
    func ff: worst min slack 1.6
    shift ss: worst max slack 839.4
    shift tt: worst max slack 926.9
    shift ff: worst min slack 2.0

The functional worst slacks equal the flow's final timing of eco-9 (setup +20.4 ps at SS, hold +1.6 ps at FF,
extracted). The port timing differs from eco_a's (views-5) by up to 4 ps, since eco_b's ECO stage routed the whole
block again (eco-8). Each timing model and each SPEF was written in a session of its own with one corner loaded,
and the models from a copy of the functional SDC without its driving cells. The damaged-view readback (``make
views_bad_input``) was not run again here: it works on the base's views, and failed on each damaged copy in
views-4.
