# Reads flow/pins.cfg into a list of {side from to ports}

proc read_pin_groups {path} {
    set groups {}
    set group {}
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^edge\s+(north|south|east|west)\s+([0-9.]+)\s+([0-9.]+)$} $line -> side from to]} {
            if {[llength $group]} {
                lappend groups $group
            }
            set group [list $side $from $to {}]
        } elseif {![llength $group]} {
            error "$path: port before the first edge line: $line"
        } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lset group 3 [concat [lindex $group 3] [list "$name\[$bit\]"]]
            }
        } elseif {[regexp {^\w+$} $line]} {
            lset group 3 [concat [lindex $group 3] [list $line]]
        } else {
            error "$path: unreadable line: $line"
        }
    }
    close $channel
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}
