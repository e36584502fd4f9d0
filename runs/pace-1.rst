pace-1: release 1.0's synthesis timed again on the present machine
==================================================================

Whole-block detailed routing took 3 h 32 min in route-12 and 4 h 04 min in route-11, against 63 minutes for
release 1.0's netlist in so-19. Both the netlist (hv-1 and hv-2) and the machine changed between so-19 and
route-11, so either could be the cause. This run separates them.

Run
---

Commit 912e067 (release 1.0's design, flow and sign-off files) was checked out in a scratch work tree outside the
repository, and ``make build/flow/1_synth.v`` ran there from an empty build folder on 25 December at 03:46 UTC,
beside the base's routed ECO (route-12 addendum), which used one to four cores at the time of 15.

=====================================  ===========  ===========  ===============================================
netlist                                so-19 (s)    present (s)  cells after synthesis
=====================================  ===========  ===========  ===============================================
release 1.0 (commit 912e067)           113          290          73,368 (the count so-19 built)
present RTL (commit ca03b70, hv-2)     -            251          75,301 (route-12)
=====================================  ===========  ===========  ===============================================

Synthesis is one Yosys process, so its time is the machine's single-thread pace: release 1.0's netlist takes 2.6
times as long here as on so-19's machine. route-12's stages against so-19's, with a netlist 2.6% larger:

=============  ===========  ==============  ======
stage          so-19 (s)    route-12 (s)    ratio
=============  ===========  ==============  ======
synth          113          251             2.2
gplace         590          1,410           2.4
cts            193          545             2.8
route_global   397          870             2.2
route          3,794        12,751          3.4
final          255          322             1.3
=============  ===========  ==============  ======

Findings
--------

- Most of the slower detailed routing is the machine's: every stage of route-12 took 2.2 to 2.8 times so-19's time
  but final, and release 1.0's own synthesis 2.6 times. The router's violation counts per iteration are close to
  so-19's (30,856, 5,723 and 4,341 after the first three iterations, against 28,806, 4,886 and 3,720).
- The rest of the router's ratio, 3.4 against about 2.5, was not traced to the netlist or to the machine. Release
  1.0's netlist was not routed on this machine, which would take about as long as route-12's routing.
- The run fixes no figure of the design. It sets the time that a whole-block route takes on this machine: about
  3.5 h, so an ECO stage that routes the whole block and the base's routing each need most of a session.
