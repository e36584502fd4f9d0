# Routed ECO of vle: timing on extracted parasitics, and where setup, hold, slew, capacitance or fanout is missed,
# repair, placement of the new and resized cells alone, incremental global routing and detailed routing of the
# nets they touch
set stage_input $::env(FLOW_OUT)/5_route.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl
source flow/eco_route.tcl
source flow/clock_tt_repair.tcl
source flow/eco_sizing.tcl

# Like detailed routing, the routed ECO runs alone and takes 12 of the machine's 15 cores, a fixed count
set_thread_count 12

set block [ord::get_db_block]
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set filler_cells {}
foreach flavor $vt_flavors {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Each database is extracted in a session of its own, which leaves the router's patches in this one. Extracted
# here, route-9's database lost them and the sign-off's routing check found 21,989 M2 minimum-area markers and
# its deck 17,255 V1 enclosures, where the router had reported none (so-4).
proc extract_and_time {round database} {
    global out_dir
    set spef $out_dir/5_2_eco_$round.spef
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit flow/route_eco_extract.tcl \
        >@ stdout 2>@ stderr
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]

    # Counted from the report: sta::max_fanout_violation_count crashed on this design (route-9)
    set electrical_report $::report_dir/eco_electrical_$round.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical_report
    set channel [open $electrical_report r]
    set electrical [regexp -all -line {\(VIOLATED\)\s*$} [read $channel]]
    close $channel
    puts [format "routed ECO round %d: setup WNS %.1f ps, hold WNS %.1f ps, %d slew, capacitance or fanout\
        violations (extracted)" $round $setup $hold $electrical]
    return [list $setup $hold $electrical]
}

# Each instance's master before repair, to find the new and resized cells after it
proc masters {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

# Nets with an extracted slew, capacitance or fanout violation, from a report of report_check_types -violators.
# A slew row names a load pin, a capacitance or fanout row the driver; either names the net.
proc electrical_nets {report} {
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $text] {
        set found [get_pins -quiet $pin]
        if {[llength $found] != 1} {
            error "$report: pin $pin not found"
        }
        set net [[sta::sta_to_db_pin $found] getNet]
        if {$net eq "NULL"} {
            error "$report: pin $pin has no net"
        }
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

# Loads split into groups of at most max_loads by halving across the longer side of their spread, so that each
# group lies close together. Each entry is {sta_pin x y}.
proc split_groups {loads max_loads} {
    if {[llength $loads] <= $max_loads} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index [lsort -index 0 $loads]]
    set half [expr {([llength $sorted] + 1) / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
        [split_groups [lrange $sorted $half end] $max_loads]]
}

# A net whose extracted wire is too slow for its loads gets one buffer for each group of nearby loads, placed at
# the group's centre and driven by the net's driver. route-9's 46 slew misses lay on two nets of 67 and 68 loads
# over 23 by 21 and 49 by 40 um, whose drivers had 16 to 33 ps of slew while their far loads saw up to 397 ps: the
# wire's resistance, which the placement estimate that sized those nets leaves out. A buffer is a BUFx4f of the
# driver's threshold voltage, and a group holds at most 20 loads. A net with too few loads to split has its driver
# swapped to SL, or where it is SL already, upsized (flow/eco_sizing.tcl): route-12's 10 slew misses, 320.1 to
# 330.1 ps against 320 at SS, lay on three nets of 2 to 6 loads, each driven by an SDFHx1 scan flop of L.
proc split_slow_nets {nets round} {
    set block [ord::get_db_block]
    set count 0
    foreach net $nets {
        set loads {}
        set flavor R
        set driver ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor
                set driver [$iterm getInst]
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                error "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of [$net getName] has no place"
            }
            set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            lappend loads [list $name $x $y]
        }
        set groups [split_groups $loads 20]
        if {[llength $groups] < 2} {
            puts "routed ECO: [$net getName] has [llength $loads] loads, too few to split"
            if {$driver eq "" || ![swap_to_slvt $driver]} {
                upsize_driver $net [llength $loads]
            }
            continue
        }
        set sta_net [get_nets [string map {\\ {}} [$net getName]]]
        foreach group $groups {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load name x y
                lappend pins [get_pins $name]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set units [$block getDbUnitsPerMicron]
            set location [list [expr {double($sum_x) / [llength $group] / $units}] \
                [expr {double($sum_y) / [llength $group] / $units}]]
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$flavor -net $sta_net -load_pins $pins -location $location \
                -buffer_name eco${round}_split_$count -net_name eco${round}_split_net_$count
            incr count
        }
        puts "routed ECO: [$net getName] split into [llength $groups] groups of its [llength $loads] loads"
    }
    return $count
}

proc eco_round {round setup hold electrical clock_nets} {
    global hold_cells filler_cells report_dir
    set block [ord::get_db_block]
    remove_fillers
    set before [masters]
    global_route -start_incremental
    set moved {}
    if {[llength $clock_nets]} {
        set moved [twin_clock_leaves $clock_nets $round]
    }
    if {$electrical > 0} {
        split_slow_nets [electrical_nets $report_dir/eco_electrical_[expr {$round - 1}].txt] $round
    }
    if {$setup < 0} {
        repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
    }
    if {$hold < 0} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin 3 -setup_margin 0
        set_dont_use $hold_cells
    }

    # Only new and resized cells move: the rest are locked around legalization. A threshold-voltage swap keeps
    # its place, orientation and wires. Left free, route-12's second routed ECO had the legalizer mirror a swapped
    # scan flop (R180 to MX), and a held M2 wire over it then broke the end-of-line keep-out (so-22).
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before $name] && [same_footprint [dict get $before $name] $master] && $inst ni $moved} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The wires of every signal net on a new or resized cell are routed again
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "routed ECO: [llength $changed] new or resized cells, [dict size $nets] nets changed"
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

    # The changed nets alone beside the held wiring; should that leave markers or stop, every signal net is
    # routed again along its guides (flow/eco_reroute.tcl), from the database as it was before the last attempt,
    # as the revisions' routed ECO does. In route-14 four attempts on 60 changed nets left 12 markers, against
    # held wiring and against the keep-outs that earlier attempts' markers had become.
    set failed [catch {eco_detailed_route [dict keys $nets] eco} routing]
    if {$failed} {
        puts "routed ECO: detailed routing of the changed nets stopped: $routing"
        set routing [dict create violations -1 retried 0 attempts 0 db ""]
    }
    set note ""
    if {[dict get $routing violations] != 0} {
        set output $::out_dir/eco_rerouted.odb
        file delete -force $output
        puts "routed ECO: the whole block is routed again along its guides"
        exec env ECO_REROUTE_INPUT=$::out_dir/eco_preroute.odb ECO_REROUTE_OUTPUT=$output ECO_REROUTE_TAG=eco_reroute \
            openroad -no_init -no_splash -exit flow/eco_reroute.tcl >& $report_dir/eco_reroute.log
        if {![file exists $output]} {
            error "the routed ECO's routing of the whole block wrote no database, see $report_dir/eco_reroute.log"
        }
        set violations [eco_violations $report_dir/eco_reroute_drc.rpt]
        set channel [open $report_dir/eco_reroute_routing.txt r]
        set note ", then the whole block along its guides ([string trim [read $channel]])"
        close $channel
        # The stage's marker report is the whole routing's
        file copy -force $report_dir/eco_reroute_drc.rpt $report_dir/eco_drc.rpt
        dict set routing violations $violations
        dict set routing db $output
    }
    set channel [open $report_dir/eco_routing_$round.txt w]
    puts $channel "round $round: [llength $changed] new or resized cells, [dict size $nets] changed nets,\
        [dict get $routing retried] nets retried after DRT-1231, [dict get $routing attempts] router\
        attempts$note, [dict get $routing violations] router violations"
    close $channel
    file rename -force [dict get $routing db] $::out_dir/5_2_eco_round$round.odb
    return [llength $changed]
}

# Repair rounds: at most ROUTE_ECO_ROUNDS, one unless set. A round's detailed routing works on the changed nets
# alone in a session of its own (flow/eco_drt.tcl), which took under a minute for route-10's split (run reco-2).
# A database whose detailed routing was capped (ROUTE_END_ITERATION in route.tcl) gets no round (ROUTE_ECO_ROUNDS
# = 0), since the router's markers would stay.
set eco_rounds 1
if {[info exists ::env(ROUTE_ECO_ROUNDS)] && $::env(ROUTE_ECO_ROUNDS) ne ""} {
    set eco_rounds $::env(ROUTE_ECO_ROUNDS)
}
lassign [extract_and_time 0 $stage_input] setup hold electrical
set clock_nets [clock_slew_tt 0 $stage_input]
set round 0
while {($setup < 0 || $hold < 0 || $electrical > 0 || [llength $clock_nets]) && $round < $eco_rounds} {
    incr round
    if {[eco_round $round $setup $hold $electrical $clock_nets] == 0} {
        puts "routed ECO round $round changed no cell"
        break
    }
    lassign [extract_and_time $round $out_dir/5_2_eco_round$round.odb] setup hold electrical
    set clock_nets [clock_slew_tt $round $out_dir/5_2_eco_round$round.odb]
}

# The router's markers after the last round
set violations 0
if {$round > 0} {
    if {![file exists $report_dir/eco_drc.rpt]} {
        error "the routed ECO wrote no violation report"
    }
    set channel [open $report_dir/eco_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set channel [open $report_dir/eco_summary.txt w]
puts $channel [format "rounds %d, setup WNS %.1f ps, hold WNS %.1f ps, electrical violations %d (extracted),\
    router violations %d" $round $setup $hold $electrical $violations]
puts $channel "typical clock slew: $::clock_tt_summary, [llength $clock_nets] nets from the repair threshold"
close $channel
# The routed database of the last round is the stage's result; without a round the start is, with its antenna
# check here (a round's routing session makes its own)
if {$round > 0} {
    file copy -force $out_dir/5_2_eco_round$round.odb $out_dir/5_2_eco.odb
} else {
    check_antennas -report_file $report_dir/eco_antenna.rpt
    write_db $out_dir/5_2_eco.odb
}
if {$violations > 0} {
    error "the routed ECO left $violations router violations, see $report_dir/eco_drc.rpt"
}
