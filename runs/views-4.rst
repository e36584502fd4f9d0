views-4: hand-off views of the base design rebuilt by rebuild-1
===============================================================

Run
---

``make views_revision views_bad_input VIEWS_REVISION=base VIEWS_DB=build/flow/6_final.odb VIEWS_THREADS=3`` of
commit 219106d on the base design's final database as rebuilt in rebuild-1, on 3 threads beside the ECO stage of
eco_a, on the machine of rebuild-1, which ran the flow about 1.8 times slower than the machine of so-9. 35 minutes
in all, the readback of the damaged copies included.

=============  ========  ==============================================================================
session        seconds   result
=============  ========  ==============================================================================
layout         34        ``vle.lef``, ``vle.v``, ``vle_physical.v`` and the DEF
gds            28        ``vle.gds``, 156 MB
spef_ss        79        extracted parasitics, one session a corner
spef_tt        73
spef_ff        68
model_ss       164       timing models, one session a corner
model_tt       186
model_ff       175
sdc_func       229       the constraints of each mode as the timer holds them
sdc_shift      249
readback       441       every view read back: PASS liberty, timing_func, timing_shift, physical, gds
=============  ========  ==============================================================================

The readback's figures equal those of views-2 and views-3 to the tenth of a picosecond (from
``build/views/base/logs/readback.log``)::

    clock to vtx_in_ready: 485.1 at SS, 358.3 at TT, 285.8 at FF
    clock to col_out_valid: 467.1 at SS, 344.6 at TT, 274.2 at FF
    clock to ahb_hreadyout: 321.5 at SS, 234.1 at TT, 184.2 at FF
    clock to scan_out[7]: 307.5 at SS, 228.9 at TT, 183.6 at FF
    func ss: worst max slack 49.8
    func tt: worst max slack 305.4
    func ff: worst min slack 0.8
    shift ss: worst max slack 839.4
    shift tt: worst max slack 926.9
    shift ff: worst min slack 1.9

The readback failed on each damaged copy as it must: a Liberty model cut short (syntax error at line 745 of the FF
model), an SDC naming the port ``vtx_in_valid_sent`` that the netlist lacks, a SPEF cut after its first 100 nets
(76,593 loaded drivers without parasitics, in both modes) and an abstract without the pin ``ahb_hresp``.

Each timing model and each SPEF was written in a session of its own with one corner loaded, and the models from a
copy of the functional SDC without its driving cells. The views of eco_a and eco_b were not built: eco_a's final
database was not rebuilt within the session (rebuild-1) and eco_b has not been built.
