# Checks that stop the flow: unconstrained endpoints and crossings, illegal macros, unconnected supplies

proc check_constrained {} {
    set log [file join $::out_dir check_setup.log]
    tee -file $log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set channel [open $log r]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "check_setup reports problems, see $log"
    }
}

# Every path between the two clocks must carry a bound of its own
proc check_crossings {} {
    set open 0
    foreach {from to} {hclk core_clk core_clk hclk} {
        foreach path_end [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                -group_path_count 100000 -endpoint_path_count 1 -unconstrained] {
            if {![$path_end is_path_delay]} {
                incr open
                if {$open <= 10} {
                    puts "crossing without a bound: [get_full_name [$path_end pin]] ($from to $to)"
                }
            }
        }
    }
    if {$open} {
        error "$open crossing endpoints have no set_max_delay"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set m4_offset [expr {round(0.012 * $dbu)}]
    set m4_pitch [expr {round(0.048 * $dbu)}]
    set m5_offset [expr {round(0.012 * $dbu)}]
    set m5_pitch [expr {round(0.048 * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        # Each signal pin's centre on an M4 track (y) and an M5 track (x), as flow/floorplan.tcl places them
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {($y - $m4_offset) % $m4_pitch || ($x - $m5_offset) % $m5_pitch} {
                error "pin [[$iterm getMTerm] getName] of macro $name is off the M4 or M5 tracks"
            }
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
