# Cell area and signal pins in square bins of one database (DENSITY_DB), densest first, to find where the
# placement packs cells tighter than the core's utilization. Taps, fill and macros are left out; a cell counts in
# the bin of its lower left corner. Writes DENSITY_REPORT (default: reports/density.txt under FLOW_OUT).
set bin_um [expr {[info exists ::env(DENSITY_BIN_UM)] ? $::env(DENSITY_BIN_UM) : 10.0}]
set report [expr {[info exists ::env(DENSITY_REPORT)] ? $::env(DENSITY_REPORT) : "$::env(FLOW_OUT)/reports/density.txt"}]
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($bin_um * $dbu)}]
set area [dict create]
set pins [dict create]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* [$master getName]]
        || [string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
    dict incr pins $key 0
    if {![dict exists $area $key]} {
        dict set area $key 0.0
    }
    dict set area $key [expr {[dict get $area $key] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict incr pins $key
        }
    }
}
if {$cells == 0} {
    error "no standard cells in $::env(DENSITY_DB)"
}
set rows {}
dict for {key value} $area {
    lassign $key x y
    lappend rows [list [expr {$x * $bin_um}] [expr {$y * $bin_um}] [expr {100.0 * $value / ($bin_um * $bin_um)}] \
        [dict get $pins $key]]
}
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [format "%s: %d cells in %d bins of %.0f x %.0f um" $::env(DENSITY_DB) $cells [llength $rows] $bin_um $bin_um]
puts $channel "densest bins: x (um), y (um), cell area (% of the bin), signal pins"
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 19] {
    puts $channel [format "%6.0f %6.0f %6.1f %6d" {*}$row]
}
puts $channel "bins with the most pins: x (um), y (um), cell area (% of the bin), signal pins"
foreach row [lrange [lsort -integer -decreasing -index 3 $rows] 0 9] {
    puts $channel [format "%6.0f %6.0f %6.1f %6d" {*}$row]
}
set over 0
foreach row $rows {
    if {[lindex $row 2] > 75.0} {
        incr over
    }
}
puts $channel "bins over 75% cell area: $over"
close $channel
puts "density report: $report"
