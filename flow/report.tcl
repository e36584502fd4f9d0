# Reports of the placed vle: timing by unit, the select path, utilization, cells, congestion, picture, run record
set stage_input $::env(FLOW_OUT)/3_place.odb
source flow/load.tcl
source flow/checks.tcl
source flow/cell_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# The same checks as before placement, on the placed database
check_constrained
check_crossings
check_macros
check_supplies
check_placement

# Setup at SS, hold at FF
set wns [sta::worst_slack -max -corner ss]
set tns [sta::total_negative_slack -max -corner ss]
set hold [sta::worst_slack -min -corner ff]
set hold_tns [sta::total_negative_slack -min -corner ff]
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $report_dir/place_setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $report_dir/place_hold.txt

# Worst paths by unit, the unit being the first part of the endpoint's instance name without its index
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set unit port
    } else {
        set unit [lindex [split [get_full_name [$pin instance]] .] 0]
        regsub {(\[\d+\]|_\d+)$} $unit {} unit
        if {$unit eq [get_full_name [$pin instance]]} {
            set unit top
        }
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack $name 0 0.0 $pin]
    }
    lassign [dict get $units $unit] worst worst_end count total worst_pin
    if {$slack < 0} {
        incr count
        set total [expr {$total + $slack}]
    }
    dict set units $unit [list $worst $worst_end $count $total $worst_pin]
}
set channel [open $report_dir/place_units.txt w]
puts $channel "Worst setup slack by unit at SS"
puts $channel ""
puts $channel [format "%-20s %10s %10s %12s  %s" unit "worst ps" failing "tns ps" "worst endpoint"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] worst worst_end count total worst_pin
    puts $channel [format "%-20s %10.1f %10d %12.1f  %s" $unit $worst $count $total $worst_end]
}
close $channel
dict for {unit entry} $units {
    report_checks -path_delay max -corner ss -to [lindex $entry 4] -format full -fields {slew capacitance fanout} \
        >> $report_dir/place_unit_paths.txt
}

# Issue select into the parameter RAMs' address and read enable
set select_pins [get_pins {u_param_ram_*.u_macro/raddr_in[*] u_param_ram_*.u_macro/ren_in}]
report_checks -path_delay max -corner ss -to $select_pins -format full -fields {slew capacitance fanout} \
    > $report_dir/place_select.txt
set select_slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner ss -to $select_pins] 0] slack]]

# Utilization as signoff counts it (cells, taps and macros over the core), and the cells' own density
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    dict incr counts [$master getName]
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set density [expr {$cell_area / ($core_area - $macro_area)}]
lassign [write_cell_report $counts $report_dir/place_cells.txt "Cells after placement"] total standard slvt_share
set taps [expr {[dict exists $counts $tap_cell] ? [dict get $counts $tap_cell] : 0}]
set placed_cells [expr {$standard - $taps}]

# Congestion from global routing; the SI tie net waits for the chains and is left out
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
tee -file $report_dir/place_congestion.txt -quiet {global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose}
set channel [open $report_dir/place_congestion.txt r]
set overflow 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)} $line -> value]} {
        set overflow $value
    }
}
close $channel

# Picture of the placed layout
save_image -resolution 0.15 $out_dir/vle_place.png

# Stage times from the make log folder
set times {}
foreach stage {synth floorplan scan place} {
    set path $out_dir/logs/$stage.seconds
    if {[file exists $path]} {
        set channel [open $path r]
        lappend times $stage [string trim [read $channel]]
        close $channel
    } else {
        lappend times $stage -
    }
}

# Summary
set channel [open $report_dir/place_summary.txt w]
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps (SS)" $wns $tns]
puts $channel [format "hold WNS %.1f ps, TNS %.1f ps (FF, ideal clocks)" $hold $hold_tns]
puts $channel [format "select path slack %.1f ps (SS)" $select_slack]
puts $channel [format "utilization %.1f%% (cells, taps and macros over the core), cell density %.1f%% outside macros" \
    [expr {100 * $utilization}] [expr {100 * $density}]]
puts $channel [format "cells %d placed (taps %d not counted), macros %d, SLVT %.1f%%" $placed_cells $taps \
    [expr {$total - $standard}] [expr {100 * $slvt_share}]]
puts $channel [format "cell area %.1f um2, core %.1f um2" $cell_area $core_area]
puts $channel "global route overflow $overflow"
puts $channel "stage seconds: $times"
close $channel

# Run record row, figures in ns as the run table keeps them
set channel [open $out_dir/run_record.csv w]
puts $channel "stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct,slvt_pct,select_ns,synth_s,floorplan_s,scan_s,place_s"
puts $channel [format "place,%.3f,%.3f,%.3f,%d,not routed,%.1f,%d,%.1f,%.1f,%.3f,%s,%s,%s,%s" \
    [expr {$wns / 1000}] [expr {$tns / 1000}] [expr {$hold / 1000}] $overflow $cell_area $placed_cells \
    [expr {100 * $utilization}] [expr {100 * $slvt_share}] [expr {$select_slack / 1000}] {*}[dict values $times]]
close $channel

if {$slvt_share > $slvt_share_bound} {
    error "SLVT share [format %.3f $slvt_share] is over $slvt_share_bound"
}
