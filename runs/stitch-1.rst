stitch-1: chains stitched, scan enable in the flow
==================================================

The flow now stitches the eight chains by location after global placement (``flow/stitch.tcl``): the 12,583
scan flops split by clock, the core_clk flops into seven horizontal bands of equal count, each chain running
east along the lower half of its band and back west along the upper half, so that both ends lie near the scan
pins on the west edge. Chain 7 takes the 186 hclk flops in the same way.

::

   chain 0 core_clk 1771 flops
   ...
   chain 6 core_clk 1771 flops
   chain 7 hclk 186 flops
   PASS chains: 8 chains hold all 12583 scan flops

Both sign-off modes hold ``scan_en`` constant, so with the functional SDC as it was, the timer disabled every SI
check and hold repair would never see the shift paths. The flow now leaves ``scan_en`` free (the SDC's case
analysis is skipped when the flow sets ``flow_scan_enable_free``). The first run with it free timed the enable as
an ordinary core input against the 1,111 ps period, and repair after placement started from

::

   0* | ... | -1616.408 | -2916.4 | -7649876.5 | 11438 | u_out_fifo.col_out_data\[99\]_reg/SE

that is, the buffer tree of a net with 12,887 loads. A false path from ``scan_en`` removed those paths but left
12,887 unconstrained endpoints, which the flow's own check stops on. The enable's tree is now bounded by
``set_max_delay 10000`` (one 100 MHz shift cycle) in the flow only, with no hold check, and placement repair found
no setup violation after that.

The scan flops' SE pins are now reached through the buffer tree, so the floorplan check traces SE pins through
buffers to the port, and it also holds the seven core_clk chains to one flop of balance. The scan shift
simulation (``tests/scan/run.sh``) passed all eight chains on the stitched netlist and failed chain 2 alone on
the broken copy.
