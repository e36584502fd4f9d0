# Repair at the slow corner and detailed placement of vle
set stage_input $::env(FLOW_OUT)/3_2_stitch.odb
source flow/load.tcl
source flow/checks.tcl

# Slew, capacitance and fanout, then setup at SS
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

# New cells need their supplies
global_connect
check_supplies

write_db $out_dir/3_place.odb
