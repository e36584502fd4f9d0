# Cell table by type and threshold voltage, from a dict of master name to count; returns the SLVT share

proc write_cell_report {counts path title} {
    set flavors {L R SL}
    set by_type [dict create]
    set by_flavor [dict create L 0 R 0 SL 0 macro 0]
    set by_class [dict create flops 0 {clock gates} 0 {buffers and inverters} 0 ties 0 taps 0 logic 0 macros 0]
    set total 0
    foreach {master count} $counts {
        switch -regexp -- $master {
            {^(DFF|SDF)} { dict incr by_class flops $count }
            {^ICG} { dict incr by_class {clock gates} $count }
            {^(BUF|INV|HB)} { dict incr by_class {buffers and inverters} $count }
            {^TIE} { dict incr by_class ties $count }
            {^TAPCELL} { dict incr by_class taps $count }
            {_ASAP7_75t_} { dict incr by_class logic $count }
            default { dict incr by_class macros $count }
        }
        if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> type flavor]} {
            dict incr by_flavor $flavor $count
        } else {
            set type $master
            set flavor macro
            dict incr by_flavor macro $count
        }
        dict set by_type $type $flavor [expr {[dict exists $by_type $type $flavor] ? [dict get $by_type $type $flavor] + $count : $count}]
        incr total $count
    }
    set standard [expr {$total - [dict get $by_flavor macro]}]
    set slvt_share [expr {$standard ? double([dict get $by_flavor SL]) / $standard : 0.0}]

    set channel [open $path w]
    puts $channel "$title"
    puts $channel ""
    puts $channel [format "%-24s %8s %8s %8s %8s" type LVT RVT SLVT macro]
    foreach type [lsort [dict keys $by_type]] {
        set row [list]
        foreach flavor [concat $flavors macro] {
            lappend row [expr {[dict exists $by_type $type $flavor] ? [dict get $by_type $type $flavor] : 0}]
        }
        puts $channel [format "%-24s %8d %8d %8d %8d" $type {*}$row]
    }
    puts $channel ""
    puts $channel [format "%-24s %8d %8d %8d %8d" total [dict get $by_flavor L] [dict get $by_flavor R] \
        [dict get $by_flavor SL] [dict get $by_flavor macro]]
    puts $channel ""
    dict for {class count} $by_class {
        puts $channel [format "%-24s %8d" $class $count]
    }
    puts $channel ""
    puts $channel [format "cells %d (standard cells %d, macros %d)" $total $standard [dict get $by_flavor macro]]
    puts $channel [format "SLVT share %.1f%%" [expr {100.0 * $slvt_share}]]
    close $channel
    return [list $total $standard $slvt_share]
}
