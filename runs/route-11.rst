route-11: the base design laid out again from the new operation list
=====================================================================

``make final`` from an empty build folder on this session's machine, started at 22:22 on the RTL of commit
2f9705f (the half vector of hv-1, 41 registers a slot) with the flow of release 1.0, whose stage scripts no later
commit changed. The machine also ran the bench, coverage and mutants, two CI runs, the ECO revisions' syntheses
and the template searches of hv-1 beside it, so the stage times are longer than so-19's and say little about the
flow. Each stage's result repeats at its fixed thread count whatever ran beside it.

Commit be6a378 later rewrote the two look-back assertions of ``vle_orf`` as plain expressions. Synthesis ignores
assertions, and a separate synthesis of that RTL (``make synth`` into a folder of its own) gave a netlist byte for
byte equal to this run's ``1_synth.v``, so the layout stands for it. The synthesis stamp of the build folder was
then renewed by hand from that synthesis, so that ``make`` does not lay the block out a second time for the same
netlist; a clean checkout builds the same netlist from scratch.

=============  ========  ==============  ==================================================================
stage          seconds   so-19 (s)       result
=============  ========  ==============  ==================================================================
synth          228       113             75,723 cells (75,709 standard cells and 14 macros)
floorplan      129       57              utilization 47.9% of the fixed core (taps included)
scan           21        12
gplace         1,196     590
stitch         60        35
place          172       102             75,058 cells after placement repair
cts            499       193             1,360 hold buffers
route_global   1,130     397             four rounds: setup WNS -90.5, -2.9, -34.4 and +17.4 ps, hold WNS
                                         -15.7, -11.0, -6.0 and +0.2 ps; no overflow (27.5% of the
                                         resources used); issue select path +272.4 ps; 79,652 cells
route          14,640    3,794           31,738, 6,158, 5,082, 233, 40, 1 and 0 violations after iterations 0 to
                                         6: detailed routing without a violation, router at 35.1 GB at most
route_eco      stopped   668             running when the work landed
=============  ========  ==============  ==================================================================

Figures
-------

Against release 1.0's rebuild (so-19: 28,806, 4,886, 3,720, 62, 11, 4, 4 and 0 violations), the router starts
from a few more violations and reaches none an iteration sooner, in 4 h 04 min on the shared machine. Global routing met
setup and hold after its fourth round of repair, as route-10 did, and the issue select path keeps 272.4 ps at
global routing against release 1.0's 220.5 ps.

The utilization at the floorplan, 47.9% of the fixed core (cells, taps and macros), is above the plan's 46% within
1.5 points. It stands in ``signoff/pending`` with its cause, and the floorplan check and the design metrics read it
as open (hv-1).

Not run
-------

The routed ECO stage was running when the session's work had to land, so its extracted timing, the final stage,
the GDS, the layout picture and the sign-off of this layout did not run, and the stop ends the run. The flow goes
on from the routed database (``5_route.odb``) where the build folder is kept, and from synthesis where it is not.
