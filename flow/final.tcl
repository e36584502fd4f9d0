# Final views of vle: database, DEF and netlist, extracted timing at SS and FF, layout and congestion pictures
# The routed ECO's database, or FINAL_INPUT: an ECO revision's is its routed ECO's in a folder of its own
set stage_input $::env(FLOW_OUT)/5_2_eco.odb
if {[info exists ::env(FINAL_INPUT)] && $::env(FINAL_INPUT) ne ""} {
    set stage_input $::env(FINAL_INPUT)
}
set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

# Database and DEF before extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/6_final.v

check_placement
check_supplies

# Extracted parasitics, one rule set for the kit, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/6_final.spef
}

report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $report_dir/final_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $report_dir/final_hold.txt
report_clock_skew > $report_dir/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
set wns [sta::worst_slack -max -corner ss]
set tns [sta::total_negative_slack -max -corner ss]
set hold [sta::worst_slack -min -corner ff]
set hold_tns [sta::total_negative_slack -min -corner ff]

# The layout picture, supply nets hidden (the congestion map comes from the global routing stage); Qt draws
# without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out_dir/vle_final.png

set channel [open $report_dir/final_summary.txt w]
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps (SS, extracted)" $wns $tns]
puts $channel [format "hold WNS %.1f ps, TNS %.1f ps (FF, extracted)" $hold $hold_tns]
close $channel
