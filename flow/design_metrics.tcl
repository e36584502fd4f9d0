# Vt mix, utilization, pin sides and outline of a vle database against the specification's targets
source flow/floorplan_measures.tcl

set out_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set design_db [expr {[info exists ::env(METRICS_DB)] ? $::env(METRICS_DB) : "$out_dir/6_final.odb"}]
set floorplan_db [expr {[info exists ::env(METRICS_FLOORPLAN_DB)] ? $::env(METRICS_FLOORPLAN_DB) : "$out_dir/2_2_scan.odb"}]
file mkdir $out_dir/reports
set report [open $out_dir/reports/design_metrics.txt w]
puts $report "design $design_db"
puts $report "floorplan $floorplan_db"
set failures 0
set opens 0

proc figure {name value} {
    set line "FIGURE $name $value"
    puts $line
    puts $::report $line
}
proc result {name ok message {figure ""}} {
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok && $figure ne "" && [pending_miss $name $figure]} {
        set verdict OPEN
        append message ", listed in signoff/pending"
        incr ::opens
    }
    set line "$verdict $name $message"
    puts $line
    puts $::report $line
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

# Targets of the specification. It states no tolerance on the outline, so we allow 2% on the ratio. The
# floorplan's utilization may differ from the plan by 1.5 points, as in the floorplan check.
set slvt_bound 0.25
set planned_utilization 0.46
set utilization_window 0.015
set planned_ratio 2.0
set ratio_tolerance 0.02

read_db $design_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Vt mix over logic cells and ties, without taps, filler and decap
set cells 0
set slvt_cells 0
set cell_area 0.0
set slvt_area 0.0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        lappend unknown $name
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {$flavor eq "SL"} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
    }
}
if {[llength $unknown]} {
    result slvt_share 0 "cannot tell the flavor of [llength [lsort -unique $unknown]] masters: [lrange [lsort -unique $unknown] 0 4]"
} elseif {$cells == 0} {
    result slvt_share 0 "no standard cells in $design_db"
} else {
    set share [expr {double($slvt_cells) / $cells}]
    figure cells $cells
    figure slvt_cells $slvt_cells
    figure slvt_share [format %.4f $share]
    figure slvt_area_share [format %.4f [expr {$slvt_area / $cell_area}]]
    result slvt_share [expr {$share <= $slvt_bound}] [format \
        "%.1f%% of %d cells are SLVT (logic cells and ties, no taps, filler or decap), bound %.0f%%, SLVT area %.1f%%" \
        [expr {100 * $share}] $cells [expr {100 * $slvt_bound}] [expr {100 * $slvt_area / $cell_area}]]
}

# Utilization: cells, taps and macros over the core. The target holds at the floorplan, where every flop is
# already its scan flop, and the design's own figure is given for information.
lassign [layout_areas $block] areas counts
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
figure utilization_design [format %.4f [expr {$used / [dict get $areas core]}]]
figure utilization_design_without_taps [format %.4f [expr {($used - [dict get $areas taps]) / [dict get $areas core]}]]
if {![file exists $floorplan_db]} {
    result utilization 0 "no floorplan database $floorplan_db"
} else {
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $floorplan_db
    lassign [layout_areas [[$floorplan getChip] getBlock]] plan_areas plan_counts
    set plan_used [expr {[dict get $plan_areas cells] + [dict get $plan_areas taps] + [dict get $plan_areas macros]}]
    set utilization [expr {$plan_used / [dict get $plan_areas core]}]
    figure utilization_floorplan [format %.4f $utilization]
    result utilization [expr {abs($utilization - $planned_utilization) <= $utilization_window}] [format \
        "%.1f%% at the floorplan (cells, taps and macros over the core), plan %.0f%% within %.1f points" \
        [expr {100 * $utilization}] [expr {100 * $planned_utilization}] [expr {100 * $utilization_window}]] \
        [format "%.1f%%" [expr {100 * $utilization}]]
}

# Pin sides of the Floorplan table. The vertex link takes the west half of the north edge and the color link its
# east half, each from bit 0 in the west to valid and ready in the east. Every other port is on the west edge in
# any order.
set vertex_ports {}
for {set bit 0} {$bit < 224} {incr bit} {
    lappend vertex_ports "vtx_in_data\[$bit\]"
}
lappend vertex_ports vtx_in_valid vtx_in_ready
set color_ports {}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend color_ports "col_out_data\[$bit\]"
}
lappend color_ports col_out_valid col_out_ready
set west_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(ahb_\w+|hclk|hresetn|core_clk|core_rst_n|scan_en|scan_in|scan_out)(\[\d+\])?$} $name]} {
        lappend west_ports $name
    }
}
set groups [list \
    [list north 0.0 0.5 $vertex_ports 1] \
    [list north 0.5 1.0 $color_ports 1] \
    [list west 0.0 1.0 $west_ports 0]]
set bad [pin_side_problems $block $groups "the Floorplan table"]
set ports [expr {[llength $vertex_ports] + [llength $color_ports] + [llength $west_ports]}]
figure pin_side_problems [llength $bad]
result pin_sides [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] problems: [join [lrange $bad 0 9] ", "]" : \
    "$ports ports: vertex link on the north edge's west half, color link on its east half, both bit 0 westmost, [llength $west_ports] on the west edge"}]

# Outline: core and die twice as wide as high, so the long edge is north
foreach {name box} [list core [$block getCoreArea] die [$block getDieArea]] {
    set width [expr {double([$box dx]) / $dbu}]
    set height [expr {double([$box dy]) / $dbu}]
    set ratio [expr {$width / $height}]
    figure ${name}_width_um [format %.3f $width]
    figure ${name}_height_um [format %.3f $height]
    figure ${name}_ratio [format %.4f $ratio]
    result ${name}_outline [expr {abs($ratio / $planned_ratio - 1) <= $ratio_tolerance}] [format \
        "%.3f x %.3f um, width to height %.4f, 2:1 with the long edge north within %.0f%%" \
        $width $height $ratio [expr {100 * $ratio_tolerance}]]
}

puts $report "failures $failures"
close $report
if {$failures} {
    puts "design_metrics: $failures failed"
    exit 1
}
puts [expr {$opens ? "design_metrics: all passed but $opens, open in signoff/pending" : "design_metrics: all passed"}]
