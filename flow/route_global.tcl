# Global routing of vle on M2 to M7 and repair on its wires
set stage_input $::env(FLOW_OUT)/4_cts.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

# The routing stage routes again from the repaired placement. Incremental global routing after repair stopped
# with GRT-0228 (an edge usage of 65535 against a limit of 3300), so it is not used.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $report_dir/grt_setup_before_repair.txt

# The routing stage routes globally again, which took the worst setup slack from +5.1 to -62.6 ps in run route-1,
# so setup is repaired with a margin of 30 ps here
set setup_margin 30
set hold_margin 5
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db $out_dir/5_1_grt.odb
