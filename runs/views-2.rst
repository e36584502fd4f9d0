views-2: hand-off views of the signed-off base design
=====================================================

Run
---

``make views_base VIEWS_THREADS=3`` of commit 66269d7's flow scripts (the view scripts are those of views-1) on
the base design's final database as signed off in so-8 (route-10 after the routed ECO of reco-2), on 3 threads
beside the ECO stage of eco_a. 13 minutes in all.

=============  ========  ==============================================================================
session        seconds   result
=============  ========  ==============================================================================
layout         15        ``vle.lef``, ``vle.v``, ``vle_physical.v`` and the DEF
gds            14        ``vle.gds``, 156 MB
spef_ss        31        extracted parasitics, one session a corner
spef_tt        32
spef_ff        32
model_ss       72        timing models, one session a corner
model_tt       73
model_ff       71
sdc_func       108       the constraints of each mode as the timer holds them
sdc_shift      105
readback       231       every view read back: PASS liberty, timing_func, timing_shift, physical, gds
=============  ========  ==============================================================================

The readback's figures (ps):

::

    clock to vtx_in_ready: 485.1 at SS, 358.3 at TT, 285.8 at FF
    clock to col_out_valid: 467.1 at SS, 344.6 at TT, 274.2 at FF
    clock to col_out_data[0]: 473.1 at SS, 346.7 at TT, 276.3 at FF
    clock to ahb_hreadyout: 321.5 at SS, 234.1 at TT, 184.2 at FF
    clock to ahb_hrdata[0]: 328.3 at SS, 232.2 at TT, 175.8 at FF
    clock to scan_out[7]: 307.5 at SS, 228.9 at TT, 183.6 at FF
    func ss: worst max slack 49.8
    func tt: worst max slack 305.4
    func ff: worst min slack 0.8
    shift ss: worst max slack 839.4
    shift tt: worst max slack 926.9
    shift ff: worst min slack 1.9

Clock to output falls from SS to TT to FF on every port, so each corner's model was written with its own corner
loaded. The netlist's timing with the views' SPEF and SDC gives the sign-off's figures of so-8 (setup +49.8 ps at
SS, hold +0.8 ps at FF). ``make views_bad_input`` on these views (3.5 minutes) failed the readback on each
damaged copy as it must: a cut FF Liberty (syntax error), a wrong port in the functional SDC, a cut TT SPEF
(loaded drivers without parasitics, in both modes) and a LEF without the pin ``ahb_hresp``.
