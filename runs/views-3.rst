views-3: hand-off views of the base design rebuilt by so-9
===========================================================

Run
---

``make views_base views_bad_input VIEWS_THREADS=3`` of commit cf6f0fa on the base design's final database as
rebuilt and signed off in so-9, beside that sign-off, on a new machine. 16 minutes in all.

=============  ========  ==============================================================================
session        seconds   result
=============  ========  ==============================================================================
layout         19        ``vle.lef``, ``vle.v``, ``vle_physical.v`` and the DEF
gds            22        ``vle.gds``, 156 MB
spef_ss        50        extracted parasitics, one session a corner
spef_tt        42
spef_ff        46
model_ss       101       timing models, one session a corner
model_tt       94
model_ff       102
sdc_func       136       the constraints of each mode as the timer holds them
sdc_shift      134
readback       293       every view read back: PASS liberty, timing_func, timing_shift, physical, gds
=============  ========  ==============================================================================

The readback's figures are views-2's to the tenth of a picosecond: clock to ``vtx_in_ready`` 485.1 ps at SS, 358.3
at TT and 285.8 at FF; worst slack in func mode +49.8 ps at SS, +305.4 at TT and +0.8 (hold) at FF; in shift mode
+839.4 ps at SS, +926.9 at TT and +1.9 (hold) at FF.

The readback failed on each damaged copy as it must: a Liberty model cut short (syntax error), an SDC naming a
port that the netlist lacks, a SPEF cut after its first 100 nets (76,593 loaded drivers without parasitics, in
both modes) and an abstract without the pin ``ahb_hresp``.
