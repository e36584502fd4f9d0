views-1: hand-off views of route-9's final database
==================================================

Run
---

``make views_revision VIEWS_REVISION=base VIEWS_DB=.../6_final.odb VIEWS_THREADS=3`` of commit 59f5b54 on route-9's
final database (routed without violations, not signed off), into a folder of its own, on 3 threads beside
route-10's detailed routing. It is the first build of the views from a routed database; earlier builds used
databases before detailed routing with estimated parasitics.

=============  ========  ==============================================================================
session        seconds   result
=============  ========  ==============================================================================
layout         20        ``vle.lef``, ``vle.v``, ``vle_physical.v`` and the DEF
gds            24        ``vle.gds``, 156 MB
spef_ss        50        extracted parasitics, one session a corner
spef_tt        41
spef_ff        42
model_ss       107       timing models, one session a corner
model_tt       113
model_ff       107
sdc_func       173       the constraints of each mode as the timer holds them
sdc_shift      145
readback       303       every view read back: PASS liberty, timing_func, timing_shift, physical, gds
=============  ========  ==============================================================================

The readback's figures:

::

    clock to vtx_in_ready: 485.6 at SS, 358.7 at TT, 286.0 at FF
    clock to col_out_valid: 467.7 at SS, 344.7 at TT, 274.0 at FF
    clock to ahb_hreadyout: 317.4 at SS, 231.4 at TT, 182.1 at FF
    clock to scan_out[7]: 301.4 at SS, 223.6 at TT, 178.8 at FF
    func ss: worst max slack 19.0
    func ff: worst min slack -2.1
    shift ff: worst min slack -2.1
    vle 255.420 x 128.790 um, 466 pins, 625460 instances

The netlist timed with the hand-off SDC and SPEF gives route-9's own figures (setup +19.0 ps at SS, hold -2.1 ps
at FF), and clock to output falls from SS to TT to FF on every port that the readback tries, so the fast model
does not carry the slow corner's delays. The hold miss is route-9's open item; these views hand off a design
that is not signed off. The instance count includes taps and fill. The views of eco_a and eco_b were not built,
since those layouts are not routed.
