# Typical-corner clock slew for the routed ECOs (flow/route_eco.tcl and flow/eco_repair.tcl): the measure, in a
# session of its own, and the repair of a slow leaf by a twin driver. The caller defines split_groups.

# Clock-pin slew at typical on the extracted wires (flow/clock_slew_tt.tcl, a session of its own with the typical
# Liberty views): the names of the clock nets with a load over the repair threshold. The last line of the report
# is its summary.
proc clock_slew_tt {round database} {
    global out_dir report_dir
    set report $report_dir/eco_clock_tt_$round.txt
    file delete -force $report
    exec env CLOCK_TT_DB=$database CLOCK_TT_SPEF=$out_dir/5_2_eco_$round.spef CLOCK_TT_REPORT=$report \
        openroad -no_init -no_splash -exit flow/clock_slew_tt.tcl >@ stdout 2>@ stderr
    set channel [open $report r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {![regexp {^clock pins \d+, worst} [lindex $lines end]]} {
        error "$report: no summary line"
    }
    set ::clock_tt_summary [lindex $lines end]
    set nets {}
    foreach line [lrange $lines 0 end-1] {
        lappend nets [lindex $line 0]
    }
    return $nets
}

# A clock leaf whose extracted wire is too slow at typical gets a twin driver: the same buffer, driven from the
# same net, takes the half of the loads on the far side of their spread, and each of the two sits at the centre of
# its half. The tree keeps its depth, so the loads' arrival moves by the shorter wire only. route-11's 13 clock
# pins over 60 ps at typical (so-20) lay on seven leaves of 11 to 13 flops of one register, spread over up to 25 by
# 50 um from a BUFx12 in their middle whose own output slew was 26 to 30 ps. Returns the twins and the moved
# drivers.
proc twin_clock_leaves {names round} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set changed {}
    set count 0
    foreach name $names {
        set net [sta::sta_to_db_net [get_nets $name]]
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                error "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $name has no place"
            }
            lappend loads [list $iterm $x $y]
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} {
            puts "routed ECO: clock net $name is not a buffer's with two loads or more, left as it is"
            continue
        }
        set groups [split_groups $loads [expr {([llength $loads] + 1) / 2}]]
        set centres {}
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
        # the original keeps the half nearer to it
        lassign [$driver getLocation] driver_x driver_y
        set distances {}
        foreach centre $centres {
            lappend distances [expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}]
        }
        set keep [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
        set move [expr {1 - $keep}]
        set twin [odb::dbInst_create $block [$driver getMaster] "eco${round}_clock_twin_$count"]
        set twin_net [odb::dbNet_create $block "eco${round}_clock_twin_net_$count"]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        foreach load [lindex $groups $move] {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $twin_net
        }
        foreach inst [list $driver $twin] centre [list [lindex $centres $keep] [lindex $centres $move]] {
            $inst setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
            $inst setPlacementStatus PLACED
            lappend changed $inst
        }
        puts [format "routed ECO: clock net %s split, %d loads stay and %d go to %s" $name \
            [llength [lindex $groups $keep]] [llength [lindex $groups $move]] [$twin getName]]
        incr count
    }
    return $changed
}
