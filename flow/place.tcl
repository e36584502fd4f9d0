# Repair at the slow corner and detailed placement of vle
set stage_input $::env(FLOW_OUT)/3_2_stitch.odb
source flow/load.tcl
source flow/checks.tcl

# One tie cell for each load, beside it. Synthesis gives the whole design one tie-high and one tie-low, and the
# tie-high alone reached the 384 write-mask pins of the six FIFO macros, whose nets detailed routing could not
# finish (DRT-0255 in run route-2).
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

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
