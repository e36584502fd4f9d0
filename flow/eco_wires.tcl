# Wires kept through incremental global routing, for the revisions' ECO stage (flow/eco.tcl, where it routes only
# the changed nets) and their routed ECO (flow/eco_repair.tcl)
#
# Incremental global routing destroys the wire of every net that an edit touched, during repair (when it brings
# its routes up to date) and when it ends, those of the threshold-voltage swaps' nets too: eco-4's database lost
# the wires of the 26 nets on its 8 swapped cells, and the sign-off's routing check found them open (run so-11).
# So every signal net's wire is detached from it while the incremental global routing runs, and attached again
# after it ends; the wires of the nets that are to be routed again are destroyed then. Returns a dict of net name
# to wire.
proc detach_wires {} {
    set kept [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            dict set kept [$net getName] $wire
        }
    }
    return $kept
}

# Ends the incremental global routing and gives every net that keeps its wiring its wire back. routed_nets: dict
# of the names of the nets to be routed again; kept: from detach_wires.
proc end_global_route_keeping_wires {routed_nets kept} {
    set block [ord::get_db_block]
    global_route -end_incremental -congestion_report_file $::report_dir/eco_congestion.rpt
    set replaced 0
    set restored 0
    dict for {name wire} $kept {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            # A net that repair removed
            odb::dbWire_destroy $wire
            continue
        }
        set written [$net getWire]
        if {$written ne "NULL"} {
            odb::dbWire_destroy $written
            incr replaced
        }
        $wire attach $net
        if {[dict exists $routed_nets $name]} {
            odb::dbWire_destroy $wire
        } else {
            incr restored
        }
    }
    if {$replaced > 0} {
        error "incremental global routing wrote wires on $replaced nets"
    }
    # Every signal net outside the routed ones has its wire
    set unwired {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $routed_nets [$net getName]]
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unwired [$net getName]
        }
    }
    if {[llength $unwired]} {
        error "[llength $unwired] nets that keep their wiring have no wire after the incremental global routing:\
            [lrange $unwired 0 9]"
    }
    puts "$restored nets kept their wires through the incremental global routing"
}
