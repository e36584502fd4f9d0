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
# ECO_CHECK_REPORT (the markers on routed nets, in the router's report format), ECO_DRT_THREADS and FLOW_OUT.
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

# The box around every routed wire, 2 um wider on each side
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set box {}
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
            if {![llength $box]} {
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lassign $box x1 y1 x2 y2
                set box [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
                    [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
            }
        }
    }
}
if {![llength $box]} {
    error "no routed net has a wire"
}
lassign $box x1 y1 x2 y2
set margin [expr {2 * $units}]
set box [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
    [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
lassign $box x1 y1 x2 y2

set start [clock seconds]
set all_report $::env(ECO_CHECK_REPORT).all
drt::check_drc -box $box -output_file $all_report -marker_name eco_check
if {![file exists $all_report]} {
    error "the router's checker wrote no report"
}
set channel [open $all_report r]
set text [read $channel]
close $channel
set kept {}
set total 0
foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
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
    if {$routed_net && $held_net} {
        lappend kept "violation type:$marker"
    }
}
set channel [open $::env(ECO_CHECK_REPORT) w]
puts -nonewline $channel [join $kept ""]
close $channel
puts [format "router's checker: %d markers between routed and held nets, %d in all, in %.1f x %.1f um (%d s)" [llength $kept] \
    $total [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}] [expr {[clock seconds] - $start}]]
