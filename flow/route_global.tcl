# Global routing of vle on M2 to M7, with timing repaired on its wires until a global routing of the repaired
# placement meets timing. The guides of the last global routing go to detailed routing in 5_1_grt.odb.
set stage_input $::env(FLOW_OUT)/4_cts.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl

# Clock nets may use M2 and M3 too. Each macro clock pin hangs on a leaf net, and with clocks held to M4 and above,
# detailed routing found no path into a specular RAM's clock pin through the crowded M4 of its channel (run
# route-1).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Incremental global routing after repair stopped with GRT-0228 (an edge usage of 65535 against a limit of 3300),
# so each round routes the whole design again. A routing of the repaired placement took the worst setup slack from
# +30 to -3 ps and hold from +5 to -22 ps in run route-3, which is why rounds repeat until one meets timing.
proc route_and_time {round} {
    global report_dir
    global_route -congestion_report_file $report_dir/grt_congestion_$round.rpt -verbose
    estimate_parasitics -global_routing
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "global route round %d: setup WNS %.1f ps, hold WNS %.1f ps" $round $setup $hold]
    return [list $setup $hold]
}
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
proc repair_round {setup_margin hold_margin} {
    global hold_cells
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set_dont_use $hold_cells
    detailed_placement
    optimize_mirroring
    check_placement -verbose
}

lassign [route_and_time 1] setup hold
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $report_dir/grt_setup_before_repair.txt
# The first repair keeps 30 ps of setup margin for the detours of the next routing; later ones 10 ps
set rounds 1
set setup_margin 30
while {$setup < 0 || $hold < 0 || $rounds == 1} {
    if {$rounds > 3} {
        puts "global route: timing not met after [expr {$rounds - 1}] repair rounds, kept for the routed ECO"
        break
    }
    repair_round $setup_margin 5
    incr rounds
    set setup_margin 10
    lassign [route_and_time $rounds] setup hold
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $report_dir/grt_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $report_dir/grt_hold.txt
global_connect
check_supplies

# The congestion map of the last global routing, supply nets hidden; Qt draws without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/vle_congestion.png

write_db $out_dir/5_1_grt.odb
