# Functional ECO of vle on the previous revision's final database: the logic that the patched synthesis adds or
# changes goes into the routed layout beside its neighbors, the nets it touches get new global routes, and they are
# routed in detail, alone beside the held wiring of all other nets or with the whole block along its guides, as
# the revision's routing mode below says
set revision $::env(ECO_REVISION)
set stage_input $::env(ECO_START)
set new_netlist $::env(ECO_NETLIST)
set previous_netlist $::env(ECO_PREVIOUS_NETLIST)
set ::clock_tree_built 1
source flow/load.tcl
source flow/checks.tcl
source flow/eco_route.tcl
source flow/eco_wires.tcl

# How each revision's stage routes in detail. ECO A's 988 changed nets did not converge alone beside the held
# wiring of all other nets (run eco-1), so eco_a routes every signal net again along its guides
# (flow/eco_reroute.tcl), 62 minutes of routing on 12 threads and a 34 GB router (run eco-6). ECO B changes a few
# nets, which are routed alone beside the held wiring of all others, as the revisions' routed ECO routes its nets
# (flow/eco_route.tcl); should that stop or leave markers, every signal net is routed again along its guides, from
# the database as it was before the last attempt.
set routing_modes {eco_a whole eco_b changed}
if {![dict exists $routing_modes $revision]} {
    error "no routing mode for revision $revision"
}
set routing_mode [dict get $routing_modes $revision]

# Thread count for runs beside other jobs
if {[info exists ::env(ECO_THREADS)] && $::env(ECO_THREADS) ne ""} {
    set_thread_count $::env(ECO_THREADS)
}

# The simulation below recurses once for each gate level of the deepest cone
interp recursionlimit {} 100000

set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each net's terminals, to find the nets whose wiring must change
proc net_terminals {} {
    set terminals [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set terminals [$net getName] [lsort $pins]
    }
    return $terminals
}

# Start state
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_terminals [net_terminals]

# Logic patch. Global routing follows every edit from here. Where only the changed nets are routed, every signal
# net's wire is detached while it does, since the incremental global routing destroys the wires of the nets that
# an edit touches (flow/eco_wires.tcl).
global_route -start_incremental
if {$routing_mode eq "changed"} {
    set kept_wires [detach_wires]
}
set inverter_cell INVx1_ASAP7_75t_$primary_vt
source flow/eco_netlist.tcl

# Places for new cells: the mean of the placed cells they connect to, a few rounds for chains of new cells
proc place_beside_neighbors {cells} {
    set block [ord::get_db_block]
    set added [dict create]
    foreach name $cells {
        dict set added $name 1
    }
    for {set round 0} {$round < 4} {incr round} {
        foreach name $cells {
            set inst [$block findInst $name]
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbor [$other getInst]
                    set new_neighbor [dict exists $added [$neighbor getName]]
                    if {$neighbor eq $inst || ($round == 0 && $new_neighbor)} {
                        continue
                    }
                    if {[$neighbor getPlacementStatus] in {PLACED LOCKED FIRM} || $new_neighbor} {
                        lassign [center $neighbor] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach name $cells {
        if {[[$block findInst $name] getPlacementStatus] ne "PLACED"} {
            error "new cell $name has no placed neighbor to stand beside"
        }
    }
}
place_beside_neighbors $eco_added

# Input pins of a free gate for the inputs of a new one, as pin pairs, so that the free gate computes the new
# gate's function; empty if none does. An input of the new gate may take several pins (a NOR2 serves as an
# inverter).
proc input_mapping {free_master new_master} {
    global mapping_cache
    if {[info exists mapping_cache($free_master,$new_master)]} {
        return $mapping_cache($free_master,$new_master)
    }
    set free [master_info $free_master]
    set new [master_info $new_master]
    set free_inputs [dict get $free inputs]
    set new_inputs [dict get $new inputs]
    set free_count [llength $free_inputs]
    set new_count [llength $new_inputs]
    set pairs {}
    if {[dict get $free kind] in {logic buffer inverter} && [dict get $new kind] in {logic buffer inverter}
            && $free_count <= 5 && $free_count >= $new_count && $new_count > 0} {
        for {set code 0} {$code < $new_count ** $free_count && ![llength $pairs]} {incr code} {
            set choice {}
            for {set pin 0} {$pin < $free_count} {incr pin} {
                lappend choice [expr {$code / ($new_count ** $pin) % $new_count}]
            }
            set same 1
            for {set row 0} {$row < (1 << $new_count) && $same} {incr row} {
                set free_row 0
                for {set pin 0} {$pin < $free_count} {incr pin} {
                    set free_row [expr {$free_row | ((($row >> [lindex $choice $pin]) & 1) << $pin)}]
                }
                set same [expr {[string index [dict get $free table] $free_row] eq [string index [dict get $new table] $row]}]
            }
            if {$same} {
                foreach free_pin $free_inputs index $choice {
                    lappend pairs $free_pin [lindex $new_inputs $index]
                }
            }
        }
    }
    set mapping_cache($free_master,$new_master) $pairs
    return $pairs
}

# Gates left without loads take the place of new gates whose function they can compute, within 20 um. A gate is
# taken only once nothing reads its output, so that no gate that stays is left without a driver.
set reuse_distance [expr {20 * [$block getDbUnitsPerMicron]}]
set free_gates [dict create]
foreach name $unloaded {
    set inst [$block findInst $name]
    dict lappend free_gates [[$inst getMaster] getName] $inst
}
set reused {}
set taken 1
while {$taken} {
    set taken 0
    set remaining {}
    foreach name $eco_added {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        lassign [center $inst] x y
        set best ""
        dict for {free_master gates} $free_gates {
            if {![llength [input_mapping $free_master $master]]} {
                continue
            }
            foreach gate $gates {
                set busy 0
                foreach iterm [$gate getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                        set busy 1
                    }
                }
                lassign [center $gate] gate_x gate_y
                set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
                if {!$busy && $distance <= $reuse_distance && ($best eq "" || $distance < $best_distance)} {
                    set best $gate
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            lappend remaining $name
            continue
        }
        set free_master [[$best getMaster] getName]
        foreach iterm [$best getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        foreach {free_pin new_pin} [input_mapping $free_master $master] {
            [$best findITerm $free_pin] connect [[$inst findITerm $new_pin] getNet]
        }
        set output [[$inst findITerm [lindex [dict get [master_info $master] outputs] 0]] getNet]
        [$best findITerm [lindex [dict get [master_info $free_master] outputs] 0]] connect $output
        odb::dbInst_destroy $inst
        dict set free_gates $free_master [lsearch -all -inline -not -exact [dict get $free_gates $free_master] $best]
        lappend reused [$best getName]
        set taken 1
    }
    set eco_added $remaining
}
puts "ECO reuse: [llength $reused] gates without loads serve new gates, [llength $eco_added] instances added"
place_beside_neighbors $eco_added

# Gates still without loads are removed, with the nets that only they used. Left connected they would load live
# nets, the issue select's among them, and cut loose they would leave gate inputs floating.
set reused_set [dict create]
foreach name $reused {
    dict set reused_set $name 1
}
set swept {}
set swept_nets [dict create]
foreach name $unloaded {
    if {[dict exists $reused_set $name]} {
        continue
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set swept_nets [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    lappend swept $name
}
foreach name [dict keys $swept_nets] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "ECO sweep: [llength $swept] gates without loads removed"

# The patched database against the patched netlist, on patterns of a second seed
array unset net_value_cache
array unset net_override
array unset leaf_values
expr {srand(2)}
read_database patched
set mismatches {}
dict for {endpoint net} [endpoints patched] {
    if {![dict exists $new_endpoints $endpoint]} {
        lappend mismatches "$endpoint (not in the patched netlist)"
    } elseif {[net_value patched $net] != [net_value new [dict get $new_endpoints $endpoint]]} {
        lappend mismatches $endpoint
    }
}
if {[llength $mismatches]} {
    error "the patched database differs from the patched netlist at [llength $mismatches] endpoints: [lrange $mismatches 0 9]"
}
puts "ECO check: every endpoint of the patched database equals the patched netlist over $simulation_width random patterns"

# Clock root of a clock pin's net: the clock port or the clock gate behind the buffers
proc clock_root {net} {
    global clock_root_of
    if {[info exists clock_root_of($net)]} {
        return $clock_root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || [$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set driver [$iterm getInst]
        set kind [dict get [master_info [[$driver getMaster] getName]] kind]
        if {$kind eq "clock_gate"} {
            set root [$driver getName]
        } elseif {$kind in {buffer inverter}} {
            set input [lindex [dict get [master_info [[$driver getMaster] getName]] inputs] 0]
            set root [clock_root [[$driver findITerm $input] getNet]]
        }
    }
    set clock_root_of($net) $root
    return $root
}

# Clock port of a root, through the clock gates
proc clock_port {root} {
    set block [ord::get_db_block]
    while {[$block findInst $root] ne "NULL"} {
        set root [clock_root [[[$block findInst $root] findITerm CLK] getNet]]
    }
    return $root
}

# Scan chains as wired: from each scan_in through each flop's QN to the next SI, buffers passed through
proc scan_successor {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list "" [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind [dict get [master_info [[$inst getMaster] getName]] kind]
        if {$kind eq "flop" && $pin eq "SI"} {
            lappend found [list [$inst getName] SI]
        } elseif {$kind eq "buffer"} {
            set output [lindex [dict get [master_info [[$inst getMaster] getName]] outputs] 0]
            lappend found {*}[scan_successor [[$inst findITerm $output] getNet]]
        }
    }
    return $found
}

proc trace_chains {} {
    global chains
    set block [ord::get_db_block]
    array unset chains
    for {set chain 0} {$chain < 8} {incr chain} {
        set members {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while 1 {
            set next [scan_successor $net]
            if {[llength $next] != 1} {
                error "scan chain $chain splits or breaks after [llength $members] flops ($next)"
            }
            lassign [lindex $next 0] inst pin
            if {$inst eq ""} {
                if {$pin ne "scan_out\[$chain\]"} {
                    error "scan chain $chain ends at $pin"
                }
                break
            }
            lappend members $inst
            set net [[[$block findInst $inst] findITerm QN] getNet]
        }
        set chains($chain) $members
    }
}

# New flops: the clock leaf and scan enable of the nearest flop of their own clock root, and a place in the
# shortest chain of their clock after its nearest flop, so that chains stay balanced
trace_chains
set flops_by_root [dict create]
foreach inst [$block getInsts] {
    if {[dict get [master_info [[$inst getMaster] getName]] kind] ne "flop" || [dict exists $new_register_set [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
        dict lappend flops_by_root [clock_root $clock_net] $inst
    }
}
foreach inst_name $new_registers {
    set flop [$block findInst $inst_name]

    # Clock of the register in the patched netlist: its port or clock gate
    set new_clock [pin_net new $inst_name CLK]
    while {[info exists netlist_driver(new,$new_clock)] && [lindex $netlist_driver(new,$new_clock) 0] ne ""
            && [kind_of new [lindex $netlist_driver(new,$new_clock) 0]] in {buffer inverter}} {
        set driver [lindex $netlist_driver(new,$new_clock) 0]
        set new_clock [pin_net new $driver [lindex [dict get [master_info $netlist_master(new,$driver)] inputs] 0]]
    }
    set driver [lindex $netlist_driver(new,$new_clock) 0]
    set root [expr {$driver eq "" ? [lindex $netlist_driver(new,$new_clock) 1] : $driver}]
    if {![dict exists $flops_by_root $root]} {
        error "new register $inst_name is clocked by $root, which clocks no flop of the database"
    }
    lassign [center $flop] x y
    set nearest ""
    foreach other [dict get $flops_by_root $root] {
        lassign [center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]

    # The shortest chains of the register's clock port, and in them the nearest flop
    set port [clock_port $root]
    set clock_chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set first [$block findInst [lindex $chains($chain) 0]]
        if {[clock_port [clock_root [[$first findITerm CLK] getNet]]] eq $port} {
            lappend clock_chains [list $chain [llength $chains($chain)]]
        }
    }
    if {![llength $clock_chains]} {
        error "no scan chain on the clock of $inst_name"
    }
    set shortest [lindex [lsort -integer -index 1 $clock_chains] 0 1]
    set previous ""
    foreach entry $clock_chains {
        lassign $entry chain length
        if {$length != $shortest} {
            continue
        }
        foreach member $chains($chain) {
            lassign [center [$block findInst $member]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$previous eq "" || $distance < $best} {
                set previous $member
                set best $distance
                set target $chain
            }
        }
    }

    # The flop goes between its predecessor's QN and the pin that took it, which is the next SI or the input of
    # the hold buffers that serve that SI alone
    set previous_output [[[$block findInst $previous] findITerm QN] getNet]
    lassign [lindex [scan_successor $previous_output] 0] next_inst next_pin
    set link [expr {$next_inst eq "" ? [$block findBTerm $next_pin] : [[$block findInst $next_inst] findITerm $next_pin]}]
    while {[$link getNet] ne $previous_output} {
        set link_net [$link getNet]
        set driver ""
        foreach iterm [$link_net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [llength [$link_net getITerms]] + [llength [$link_net getBTerms]] != 2} {
            break
        }
        set link [$driver findITerm [lindex [dict get [master_info [[$driver getMaster] getName]] inputs] 0]]
    }
    $link disconnect
    $link connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $previous_output
    set position [lsearch -exact $chains($target) $previous]
    set chains($target) [linsert $chains($target) [expr {$position + 1}] $inst_name]
    puts "ECO new flop $inst_name: clock $root on [[[$flop findITerm CLK] getNet] getName], chain $target after $previous"
}
trace_chains

# The constraints again, so that their register lists take in the new flops
read_checked_sdc $stage_sdc

# Legal places for the given cells alone: every other cell is locked around the placer
proc place_cells {names} {
    set block [ord::get_db_block]
    set free [dict create]
    foreach name $names {
        dict set free $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
global_connect
place_cells $eco_added

# Timing repair of the changed paths. Repair takes every violating endpoint, which on a start that meets timing are
# those that the patch reaches. It sizes, swaps threshold voltage and buffers along their paths, old cells
# included, and removes no buffer, clones no gate and swaps no pins, so that the rest of the netlist stays as it is.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -sequence "vt_swap,sizeup,buffer"

# Hold repair buffers only the nets that the patch changed, since the estimate that it works on can show small
# misses elsewhere that the start's extracted timing does not have
set changed [dict create]
dict for {name pins} [net_terminals] {
    if {![dict exists $start_terminals $name] || [dict get $start_terminals $name] ne $pins} {
        dict set changed $name 1
    }
}
set held [dict create]
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        dict set held [$net getName] 1
    }
    if {![$net isSpecial]} {
        $net setDoNotTouch [expr {![dict exists $changed [$net getName]]}]
    }
}
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 0 -skip_pin_swap -skip_gate_cloning
set_dont_use $hold_cells
foreach net [$block getNets] {
    $net setDoNotTouch [dict exists $held [$net getName]]
}

# New cells and the cells that repair made wider take legal places
set unplaced {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend unplaced $name
    } elseif {[[$db findMaster [lindex [dict get $start_cells $name] 3]] getWidth] != [[$inst getMaster] getWidth]} {
        lappend unplaced $name
    }
}
global_connect
place_cells $unplaced

# Counts against the start, fill and taps left out. Routing adds no cell but fill.
set added_names {}
set moved_names {}
set resized_names {}
foreach inst [$block getInsts] {
    if {[dict get [master_info [[$inst getMaster] getName]] kind] eq "physical"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added_names $name
        continue
    }
    lassign [dict get $start_cells $name] x y orient master
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved_names $name
    } elseif {$master ne [[$inst getMaster] getName]} {
        lappend resized_names $name
    }
}
set moved [llength $moved_names]
set resized [llength $resized_names]
set removed 0
dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL" && [dict get [master_info [lindex $cell 3]] kind] ne "physical"} {
        incr removed
    }
}
set added [llength $added_names]
set eco_limit 300
if {$added + $moved > $eco_limit} {
    error "the ECO adds $added and moves $moved instances, over the limit of $eco_limit"
}

# Nets whose terminals changed, and every net of a moved or resized cell, whose pins now lie elsewhere, lose their
# wires and are routed again, globally and then in detail
set end_terminals [net_terminals]
set changed_nets {}
dict for {name pins} $end_terminals {
    if {![dict exists $start_terminals $name] || [dict get $start_terminals $name] ne $pins} {
        lappend changed_nets $name
    }
}
foreach name [concat $moved_names $resized_names] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend changed_nets [$net getName]
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
puts "ECO routing: [llength $changed_nets] nets changed, routing mode $routing_mode"

# Detailed routing in sessions of their own. The whole block (flow/eco_reroute.tcl): every signal net is routed
# again along its guides, the changed nets' from the incremental global routing and the others' from the start;
# that session also places fill, connects the supplies and writes the routed database. The changed nets alone
# (flow/eco_route.tcl and flow/eco_drt.tcl): every other net is held as it lies, and the router's checker runs on
# the result. This session keeps the database from before detailed routing, whose netlist is the same.
set reroute [expr {$routing_mode eq "whole"}]
set routing_note ""
if {$routing_mode eq "whole"} {
    foreach name $changed_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
} else {
    set routed_names [dict create]
    foreach name $changed_nets {
        dict set routed_names $name 1
    }
    end_global_route_keeping_wires $routed_names $kept_wires
    set failed [catch {eco_detailed_route $changed_nets eco} changed_routing]
    if {$failed} {
        puts "ECO routing: detailed routing of the changed nets stopped: $changed_routing"
        set routing_note "routing of the changed nets stopped ([lindex [split $changed_routing \n] 0]), then "
        set reroute 1
    } else {
        set routing_note "[llength $changed_nets] changed nets and [dict get $changed_routing retried] retried ones\
            routed alone beside the held wiring of all others in [dict get $changed_routing attempts] attempts,\
            [dict get $changed_routing violations] markers"
        if {[dict get $changed_routing violations] != 0} {
            append routing_note ", then "
            set reroute 1
        }
    }
}
if {$reroute} {
    write_db $out_dir/eco_preroute.odb
    file delete -force $out_dir/eco_routed.odb
    exec env ECO_REROUTE_INPUT=$out_dir/eco_preroute.odb ECO_REROUTE_OUTPUT=$out_dir/eco_routed.odb \
        ECO_REROUTE_TAG=eco openroad -no_init -no_splash -exit flow/eco_reroute.tcl >& $report_dir/eco_reroute.log
    if {![file exists $out_dir/eco_routed.odb]} {
        error "the ECO's detailed routing wrote no database, see $report_dir/eco_reroute.log"
    }
    set channel [open $report_dir/eco_routing.txt r]
    append routing_note "every signal net routed again along its guides ([string trim [read $channel]])"
    close $channel
}
set channel [open $report_dir/eco_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# A database with router violations is kept under another name, so that make does not take it for a result
set result_db [expr {$violations > 0 ? "$out_dir/5_2_eco_failed.odb" : "$out_dir/5_2_eco.odb"}]
file rename -force $out_dir/eco_routed.odb $result_db.new

# Extracted timing of the routed database, extracted in a session of its own: the whole block and the issue select
# into the parameter RAMs' address and read enable
exec env EXTRACT_DB=$result_db.new EXTRACT_SPEF=$out_dir/5_2_eco.spef openroad -no_init -no_splash -exit \
    flow/route_eco_extract.tcl >@ stdout 2>@ stderr
foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/5_2_eco.spef
}
set setup [sta::worst_slack -max -corner ss]
set hold [sta::worst_slack -min -corner ff]
report_checks -path_delay max -corner ss -group_path_count 5 -format full -fields {slew capacitance fanout} \
    > $report_dir/eco_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full > $report_dir/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
set select_pins [get_pins {u_param_ram_*.u_macro/raddr_in[*] u_param_ram_*.u_macro/ren_in}]
report_checks -path_delay max -corner ss -to $select_pins -format full -fields {slew capacitance fanout} \
    > $report_dir/eco_select.txt
set select_slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner ss -to $select_pins] 0] slack]]

# Chain list as the stitch stage writes it, and the summary
set channel [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [$block findInst [lindex $chains($chain) 0]]
    set port [clock_port [clock_root [[$first findITerm CLK] getNet]]]
    puts $channel "chain $chain clock $port length [llength $chains($chain)] scan_in scan_in\[$chain\] scan_out scan_out\[$chain\]"
    foreach member $chains($chain) {
        puts $channel "  $member"
    }
}
close $channel
set channel [open $report_dir/eco_summary.txt w]
puts $channel "revision $revision from [file tail $stage_input] and [file tail $new_netlist]"
puts $channel "changed endpoints $changed_count, new registers [llength $new_registers], redefined net groups [llength $groups], pins moved [dict size $moves]"
puts $channel "instances added $added, moved $moved, removed $removed, resized $resized (limit $eco_limit added or moved)"
puts $channel "gates left without loads [llength $unloaded], of which [llength $reused] serve new gates and [llength $swept] are removed"
puts $channel "nets changed [llength $changed_nets], $routing_note"
puts $channel [format "setup WNS %.1f ps (SS), hold WNS %.1f ps (FF), extracted" $setup $hold]
puts $channel [format "select path slack %.1f ps (SS, extracted)" $select_slack]
puts $channel ""
puts $channel "new registers: $new_registers"
puts $channel "added instances: [lsort $added_names]"
puts $channel "moved instances: [lsort $moved_names]"
puts $channel "resized instances: [lsort $resized_names]"
puts $channel "removed instances: [lsort $swept]"
puts $channel "reused instances: [lsort $reused]"
close $channel
puts "ECO: added $added, moved $moved, removed $removed, resized $resized; select path [format %.1f $select_slack] ps"

file rename -force $result_db.new $result_db
if {$violations > 0} {
    error "the ECO's detailed routing left $violations violations, see $report_dir/eco_drc.rpt"
}
