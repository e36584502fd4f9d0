# Global and detailed routing of vle on M2 to M7 from the repaired placement, with antenna check and fill
set stage_input $::env(FLOW_OUT)/5_1_grt.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

set block [ord::get_db_block]

# Clock nets may use M2 and M3 here too. Each macro clock pin hangs on a leaf net, and with clocks held to M4 and
# above, detailed routing found no path into a specular RAM's clock pin through the crowded M4 of its channel
# (DRT-0255 in run route-1).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Global routing of the repaired placement must end without overflow
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The kit's technology file has no antenna rules, so the check is expected to find nothing
check_antennas -report_file $report_dir/route_antenna.rpt

# Fill before detailed routing, so that the router sees the whole row. Decaps stay out: they are not needed for
# the static drop target and can break spacing to wires.
set filler_cells {}
foreach flavor $vt_flavors {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

# Layers as load.tcl set them for global routing
detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1

# The router's markers after its last pass
if {![file exists $report_dir/route_drc.rpt]} {
    error "detailed routing wrote no violation report"
}
set channel [open $report_dir/route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "detailed route violations: $violations"

write_db $out_dir/5_route.odb
if {$violations > 0} {
    error "detailed routing left $violations violations, see $report_dir/route_drc.rpt"
}
