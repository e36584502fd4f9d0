# Detailed routing of a change on a routed database, in a session of its own (flow/eco_route.tcl starts it).
# Every net that the change left alone is held: its wires become special wiring, which the router takes as fixed
# shapes and neither rips up nor routes, so that it routes only the changed nets. The held nets then get their
# own wires and guides back, fill goes in, and the routed database is written.
#
# Inputs from the environment: ECO_DRT_INPUT (database after incremental global routing, the changed nets
# without wires), ECO_DRT_NETS (file with the changed nets' names, one a line), ECO_DRT_OUTPUT (routed database),
# ECO_DRT_KEEPOUTS (file of obstructions for the router, {layer x1 y1 x2 y2} a line in database units),
# ECO_DRT_TAG (report prefix), ECO_DRT_THREADS, ECO_DRT_END_ITER (a cap on the router's iterations, empty for
# none) and FLOW_OUT.
source flow/settings.tcl
source flow/checks.tcl
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
set tag $::env(ECO_DRT_TAG)

# The caller's thread count: 12 for the routed ECO, which runs alone like detailed routing, the ECO stage's own
# beside other jobs
set_thread_count $::env(ECO_DRT_THREADS)
read_db $::env(ECO_DRT_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set channel [open $::env(ECO_DRT_NETS) r]
set routed [dict create]
foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "changed net $name is not in the database"
    }
    dict set routed $name 1
}
close $channel

# Routing layers by number, for the wire code's rectangles
set layers [dict create]
foreach layer [$tech getLayers] {
    dict set layers [$layer getNumber] $layer
}

# A net's wires as special wiring. The path iterator gives each segment, with its extensions, and each via; the
# router's patches (rectangles beside a path's point) it leaves out, so those are read from the wire code: a
# path opcode holds the layer number, X and Y opcodes the point, and a rectangle opcode with its three operands
# the corners relative to that point (opcode values as this OpenROAD writes them: 0 path, 4 x, 5 y, 11 operand,
# 14 rectangle, in the low five bits).
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc hold_wire {net} {
    global path_itr path path_shape layers
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes 0
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr shapes
        }
    }
    set layer ""
    set x ""
    set y ""
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        set op [expr {[$wire getOpcode $i] & 0x1f}]
        switch -- $op {
            0 {
                set layer [dict get $layers [$wire getData $i]]
                set x ""
                set y ""
            }
            4 { set x [$wire getData $i] }
            5 { set y [$wire getData $i] }
            14 {
                if {$x eq "" || $y eq ""} {
                    error "[$net getName]: a rectangle in the wire code without a point before it"
                }
                set corners [list [$wire getData $i]]
                for {set k 1} {$k <= 3} {incr k} {
                    if {([$wire getOpcode [expr {$i + $k}]] & 0x1f) != 11} {
                        error "[$net getName]: a rectangle in the wire code without its operands"
                    }
                    lappend corners [$wire getData [expr {$i + $k}]]
                }
                lassign $corners x1 y1 x2 y2
                odb::dbSBox_create $swire $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
                    [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] NONE
                incr shapes
                incr i 3
            }
        }
    }
    return $shapes
}

proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    return [list [$wire length] [$wire count]]
}

# Hold every signal net outside the change: guides off, wires as special wiring
set held {}
set held_shapes 0
set start [clock seconds]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isConnectedToTerm]]
    }
    $net clearGuides
    # The wire itself is detached from the net while the router runs, which otherwise rewrote every net's wires
    # on writing back (76,860 held nets changed in a trial of run reco-2)
    set print [wire_print $net]
    set wire [$net getWire]
    if {$print ne ""} {
        incr held_shapes [hold_wire $net]
        $wire detach
    }
    # Its cells' pins on it are special too, as reading the nets from DEF would make them, so that the router
    # looks for no access to them
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isSpecial]} {
            $iterm setSpecial
            lappend pins $iterm
        }
    }
    $net setSpecial
    lappend held [list $net $guides $print $pins $wire]
}
puts "$tag routing: [dict size $routed] nets routed, [llength $held] held with $held_shapes shapes as special\
    wiring ([expr {[clock seconds] - $start}] s)"

# The access points that the last full routing stored go: with them in the database, the router crashed while
# writing its own back (signal 11 in dbITerm::setAccessPoint, trial of run reco-2), the held pins special or not
set access_points [$block getAccessPoints]
foreach access_point $access_points {
    odb::dbAccessPoint_destroy $access_point
}
puts "$tag routing: [llength $access_points] stored access points removed"

# Keep-outs from the router's checker on earlier attempts, as obstructions while the router runs
set keepouts {}
set channel [open $::env(ECO_DRT_KEEPOUTS) r]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line layer x1 y1 x2 y2
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
}
close $channel
puts "$tag routing: [llength $keepouts] keep-outs"

set log $report_dir/${tag}_route.log
set route_limits {}
if {[info exists ::env(ECO_DRT_END_ITER)] && $::env(ECO_DRT_END_ITER) ne ""} {
    lappend route_limits -droute_end_iter $::env(ECO_DRT_END_ITER)
}
tee -file $log [list detailed_route -output_drc $report_dir/${tag}_drc.rpt -verbose 1 {*}$route_limits]
if {![file exists $report_dir/${tag}_drc.rpt]} {
    error "detailed routing of the $tag change wrote no violation report"
}
set channel [open $report_dir/${tag}_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Held nets back: special wiring off, own wires checked, guides restored
set disturbed 0
foreach entry $held {
    lassign $entry net guides print pins wire
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    set written [$net getWire]
    if {$written ne "NULL"} {
        odb::dbWire_destroy $written
    }
    if {$wire ne "NULL"} {
        $wire attach $net
    }
    foreach iterm $pins {
        $iterm clearSpecial
    }
    $net clearSpecial
    if {[wire_print $net] ne $print} {
        incr disturbed
        if {$disturbed <= 10} {
            puts "held net [$net getName] changed its wires while held"
        }
    }
    foreach guide $guides {
        lassign $guide layer via_layer box congested connected
        [odb::dbGuide_create $net $layer $via_layer $box $congested] setIsConnectedToTerm $connected
    }
}
# Nets that were routed but still have no wire
set unrouted 0
dict for {name one} $routed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
        puts "changed net $name has no wire after routing"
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
puts $channel "routed [dict size $routed] held [llength $held] held_shapes $held_shapes violations $violations\
    disturbed $disturbed unrouted $unrouted"
close $channel
puts "$tag routing: $violations router violations, $disturbed held nets changed, $unrouted changed nets unrouted"
if {$disturbed > 0 || $unrouted > 0} {
    error "$tag routing: $disturbed held nets changed their wires, $unrouted changed nets have no wire"
}
# The kit's technology file has no antenna rules, so the check is expected to find nothing
check_antennas -report_file $report_dir/${tag}_antenna.rpt
write_db $::env(ECO_DRT_OUTPUT)
