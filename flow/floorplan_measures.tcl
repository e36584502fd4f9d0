# Measures shared by the floorplan check and the design metrics

# Areas in um2 and instance counts by kind. Logic cells and ties are cells, well taps are taps, filler and
# decap are fill. A master of any other type stops the measure, since it could not be counted on either side.
proc layout_areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
    set counts [dict create cells 0 taps 0 fill 0 macros 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        switch -glob -- $type {
            CORE -
            CORE_TIEHIGH -
            CORE_TIELOW {
                set kind cells
            }
            CORE_WELLTAP {
                set kind taps
            }
            CORE_SPACER {
                set kind fill
            }
            BLOCK* {
                set kind macros
            }
            default {
                error "[$inst getName] has a master of type $type ([$master getName])"
            }
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
        dict incr counts $kind
    }
    set core [$block getCoreArea]
    dict set areas core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    return [list $areas $counts]
}

# Port placement against groups of {side from to ports ?ordered?}. Each port of a group must lie on that edge of
# the die, between the fractions from and to of the core's extent along the edge (north and south from the west
# end, east and west from the south end), and in list order unless ordered is 0. Every signal port must be in a
# group, and source names the list in that message. Returns the problems found.
proc pin_side_problems {block groups source} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]
    set core_width [expr {double([$core dx]) / $dbu}]
    set core_height [expr {double([$core dy]) / $dbu}]
    set die_left [expr {double([$die xMin]) / $dbu}]
    set die_bottom [expr {double([$die yMin]) / $dbu}]
    set die_right [expr {double([$die xMax]) / $dbu}]
    set die_top [expr {double([$die yMax]) / $dbu}]
    set bad {}
    set listed {}
    foreach group $groups {
        lassign $group side from to ports ordered
        if {$ordered eq ""} {
            set ordered 1
        }
        set low [expr {min($from, $to)}]
        set high [expr {max($from, $to)}]
        set previous ""
        foreach port $ports {
            lappend listed $port
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} {
                lappend bad "$port is not a port"
                continue
            }
            set pins [$bterm getBPins]
            if {![llength $pins]} {
                lappend bad "$port has no pin"
                continue
            }
            set box [lindex [[lindex $pins 0] getBoxes] 0]
            set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            switch $side {
                north {
                    set on_edge [expr {double([$box yMax]) / $dbu == $die_top}]
                    set position [expr {($x - $core_left) / $core_width}]
                }
                south {
                    set on_edge [expr {double([$box yMin]) / $dbu == $die_bottom}]
                    set position [expr {($x - $core_left) / $core_width}]
                }
                west {
                    set on_edge [expr {double([$box xMin]) / $dbu == $die_left}]
                    set position [expr {($y - $core_bottom) / $core_height}]
                }
                east {
                    set on_edge [expr {double([$box xMax]) / $dbu == $die_right}]
                    set position [expr {($y - $core_bottom) / $core_height}]
                }
            }
            if {!$on_edge} {
                lappend bad "$port is not on the $side edge"
            } elseif {$position < $low - 0.005 || $position > $high + 0.005} {
                lappend bad [format "%s at %.3f of the %s edge, outside %s to %s" $port $position $side $from $to]
            } elseif {$ordered && $previous ne "" && ($to > $from ? $position <= $previous : $position >= $previous)} {
                lappend bad "$port is out of order"
            }
            set previous $position
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
            lappend bad "[$bterm getName] is not in $source"
        }
    }
    return $bad
}

# True when signoff/pending lists a miss of this item with this figure. Such a miss is open and does not fail
# the check; a different figure, or no row, still fails.
proc pending_miss {item figure} {
    set handle [open signoff/pending]
    set rows [split [read $handle] "\n"]
    close $handle
    foreach row $rows {
        if {[regexp {^(\S+)\s+(.*)$} $row -> key reason] && $key eq $item && [string first $figure $reason] >= 0} {
            return 1
        }
    }
    return 0
}
