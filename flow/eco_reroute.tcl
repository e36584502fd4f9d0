# Detailed routing of eco_a's ECO stage, and of eco_b's where routing its changed nets alone stops or leaves
# markers, in a session of its own (flow/eco.tcl starts it): every signal net loses its wires and is routed again
# along its guides. The changed nets' guides come from the ECO stage's
# incremental global routing; every other net keeps the guides of the start's global routing, so that its route
# stays in the same global cells and layers.
#
# Routing only the changed nets beside the held wiring of all others (flow/eco_drt.tcl, as the base design's
# routed ECO does for one split net) did not converge for ECO A's 988 changed nets (run eco-1): the router checks
# corner spacing against no held special wiring, and the keep-outs that the checker's markers became crowded it
# (router markers 89, 143 and 196 after five iterations, about 200 for 27 iterations uncapped). A probe that held
# the other nets as regular wiring without guides, which the router may rip up, stopped at the end of its first
# pass, after 14 minutes, with DRT-1231 on an unchanged scan enable pin (run eco-2), as run reco-1 had. The whole
# block routed along its guides is what converged in route-10 (86 minutes on 12 threads).
#
# Inputs from the environment: ECO_REROUTE_INPUT (database after incremental global routing), ECO_REROUTE_OUTPUT
# (routed database), ECO_REROUTE_TAG (report prefix) and FLOW_OUT.
source flow/settings.tcl
source flow/checks.tcl
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
set tag $::env(ECO_REROUTE_TAG)

# Like the flow's detailed routing, 12 threads, a fixed count, so that the result repeats
set_thread_count 12
read_db $::env(ECO_REROUTE_INPUT)
set block [ord::get_db_block]

# Every signal net, clock nets included, loses its wires and keeps its guides. A net without guides could not be
# routed: that is an error here rather than a router failure later.
set nets 0
set removed 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "$tag routing: [llength $unguided] nets have no guides: [lrange $unguided 0 9]"
}
puts "$tag routing: $nets signal nets routed again along their guides, $removed wires removed"

# The access points that the start's routing stored go, so that the router computes them for the new cells too
set access_points [$block getAccessPoints]
foreach access_point $access_points {
    odb::dbAccessPoint_destroy $access_point
}
puts "$tag routing: [llength $access_points] stored access points removed"

set start [clock seconds]
tee -file $report_dir/${tag}_route.log [list detailed_route -output_drc $report_dir/${tag}_drc.rpt -verbose 1]
if {![file exists $report_dir/${tag}_drc.rpt]} {
    error "detailed routing of the $tag change wrote no violation report"
}
set channel [open $report_dir/${tag}_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set minutes [expr {([clock seconds] - $start) / 60.0}]

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "net [$net getName] has no wire after routing"
        }
    }
}

set filler_cells {}
foreach flavor $vt_flavors {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

set channel [open $report_dir/${tag}_routing.txt w]
puts $channel [format "routed %d violations %d unrouted %d minutes %.1f" $nets $violations $unrouted $minutes]
close $channel
puts [format "%s routing: %d router violations, %d nets unrouted, %.1f minutes" $tag $violations $unrouted $minutes]
if {$unrouted > 0} {
    error "$tag routing: $unrouted nets have no wire"
}
# The kit's technology file has no antenna rules, so the check is expected to find nothing
check_antennas -report_file $report_dir/${tag}_antenna.rpt
write_db $::env(ECO_REROUTE_OUTPUT)
