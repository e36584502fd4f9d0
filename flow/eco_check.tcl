# The router's checker over the nets that a change routed, on the routed database read afresh, in a session of
# its own (flow/eco_route.tcl starts it after flow/eco_drt.tcl). The router, routing beside the held nets'
# special wiring, did not check corner spacing against it: in run reco-2 the sign-off's routing check found 8
# Corner Spacing markers on M2 and M3 between the split nets and held nets, where the router had left none, and
# the checker run in the routing session itself, on the router's own copy of the design, did not find them
# either. Markers between a routed net and a held signal net are the ones that the router could not see, and
# count; those on routed nets alone, or against the supplies (special wiring to the router as well), it judged
# itself, and those between held nets lie where the change did not reach. On reco-2's database this kept the 8
# Corner Spacing markers and left out 5 on one split net alone, which the router and the sign-off's routing check
# did not report either.
#
# Inputs from the environment: ECO_CHECK_DB (routed database), ECO_DRT_NETS (the routed nets' names, one a line),
# ECO_CHECK_REPORT (the markers on routed nets, in the router's report format, and in ECO_CHECK_REPORT.cells those
# between held nets and cells that the change placed), ECO_DRT_THREADS and FLOW_OUT.
source flow/settings.tcl
set report_dir $::env(FLOW_OUT)/reports
set_thread_count $::env(ECO_DRT_THREADS)
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set channel [open $::env(ECO_DRT_NETS) r]
set routed [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set routed $name 1
}
close $channel

# The checker in windows of 30 um, each checked over 2 um more on every side and keeping only the markers whose
# centre lies in the window itself: the checker reports false markers at the edges of the box it is given, and
# over a quarter of the die it took 24 GB (56 s on 8 threads), so that a box around ECO A's nets was killed for
# memory beside a sign-off run. Only windows that a routed wire reaches are checked.
set pitch [expr {30 * $units}]
set margin [expr {2 * $units}]
set columns [expr {([$die xMax] - [$die xMin] + $pitch - 1) / $pitch}]
set rows [expr {([$die yMax] - [$die yMin] + $pitch - 1) / $pitch}]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set windows [dict create]
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "routed net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set c1 [expr {max(0, ([$shape xMin] - $margin - [$die xMin]) / $pitch)}]
            set c2 [expr {min($columns - 1, ([$shape xMax] + $margin - [$die xMin]) / $pitch)}]
            set r1 [expr {max(0, ([$shape yMin] - $margin - [$die yMin]) / $pitch)}]
            set r2 [expr {min($rows - 1, ([$shape yMax] + $margin - [$die yMin]) / $pitch)}]
            for {set c $c1} {$c <= $c2} {incr c} {
                for {set r $r1} {$r <= $r2} {incr r} {
                    dict set windows "$c $r" 1
                }
            }
        }
    }
}
if {![dict size $windows]} {
    error "no routed net has a wire"
}

# A cell whose every signal pin lies on a routed net was placed or resized by the change. A held wire over its pins
# is a marker that no routed net can mend: in so-22 a held M2 wire broke the end-of-line keep-out of a scan flop that
# the routed ECO had mirrored, and the marker named that net and the flop alone.
proc placed_cell {inst} {
    global routed
    set signal 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $routed [$net getName]]} {
            return 0
        }
        set signal 1
    }
    return $signal
}

set start [clock seconds]
set kept {}
set cell_kept {}
set total 0
set all_report $::env(ECO_CHECK_REPORT).window
set marker_pattern {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)}
foreach window [lsort [dict keys $windows]] {
    lassign $window c r
    set x1 [expr {[$die xMin] + $c * $pitch}]
    set y1 [expr {[$die yMin] + $r * $pitch}]
    set x2 [expr {min([$die xMax], $x1 + $pitch)}]
    set y2 [expr {min([$die yMax], $y1 + $pitch)}]
    set box [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
        [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
    file delete -force $all_report
    drt::check_drc -box $box -output_file $all_report -marker_name eco_check_${c}_$r
    if {![file exists $all_report]} {
        error "the router's checker wrote no report for window $window"
    }
    set channel [open $all_report r]
    set text [read $channel]
    close $channel
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        if {![regexp $marker_pattern $marker -> mx1 my1 mx2 my2]} {
            error "a marker of the router's checker without a box: $marker"
        }
        set mx [expr {($mx1 + $mx2) / 2.0 * $units}]
        set my [expr {($my1 + $my2) / 2.0 * $units}]
        if {$mx < $x1 || $mx >= $x2 || $my < $y1 || $my >= $y2} {
            continue
        }
        incr total
        set routed_net 0
        set held_net 0
        foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
            if {[dict exists $routed $name]} {
                set routed_net 1
            } else {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    set held_net 1
                }
            }
        }
        set placed_cell 0
        foreach {match name} [regexp -all -inline {inst:(\S+)} $marker] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "a marker of the router's checker names an unknown instance: $name"
            }
            if {[placed_cell $inst]} {
                set placed_cell 1
            }
        }
        if {$routed_net && $held_net} {
            lappend kept "violation type:$marker"
        } elseif {$placed_cell && $held_net} {
            lappend cell_kept "violation type:$marker"
        }
    }
}
set channel [open $::env(ECO_CHECK_REPORT) w]
puts -nonewline $channel [join $kept ""]
close $channel
set channel [open $::env(ECO_CHECK_REPORT).cells w]
puts -nonewline $channel [join $cell_kept ""]
close $channel
puts [format "router's checker: %d markers between routed and held nets, %d between placed cells and held nets, %d\
    in all, in %d windows of 30 um (%d s)" [llength $kept] [llength $cell_kept] $total [dict size $windows] \
    [expr {[clock seconds] - $start}]]
