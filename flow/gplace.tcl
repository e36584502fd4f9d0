# Global placement of vle, with the checks that stop the flow before repair
set stage_input $::env(FLOW_OUT)/2_2_scan.odb
source flow/load.tcl
source flow/checks.tcl

# Stop on an unconstrained endpoint, an unbounded crossing or an illegal macro before spending the run
check_constrained
check_crossings
check_macros
check_supplies

# Synthesis buffers stay. Without them the synchronous resets and other wide nets have thousands of loads,
# and repair_design took over half an hour to rebuild those trees.
buffer_ports -inputs -outputs

global_placement -density $placement_density

# Port buffers need their supplies too. The grid check waits for legal rows in place.tcl, since
# unlegalized cells do not touch the rails.
global_connect

write_db $out_dir/3_1_gplace.odb
