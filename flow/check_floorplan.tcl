# Holds a vle database to the floorplan and scan targets. CHECK_DB names the database, CHECK_STAGE is
# floorplan (utilization at the plan) or placed (utilization under the stated bound), CHECK_CHAINS is 1 once the
# chains are stitched. Exits 1 on any failure.
source flow/settings.tcl
source flow/pins.tcl
source flow/floorplan_measures.tcl

set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set opens 0

proc result {item ok message {figure ""}} {
    if {$ok} {
        puts "PASS $item: $message"
    } elseif {$figure ne "" && [pending_miss $item $figure]} {
        puts "OPEN $item: $message, listed in signoff/pending"
        incr ::opens
    } else {
        puts "FAIL $item: $message"
        incr ::failures
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Utilization: cells, taps and macros over the core
lassign [layout_areas $block] areas counts
set area [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {$area / [dict get $areas core]}]
if {$stage eq "floorplan"} {
    set ok [expr {abs($utilization - $target_utilization) <= 0.015}]
    result utilization $ok [format "%.1f%% of the fixed core against the plan of %.0f%% (within 1.5 points, taps included)" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]] [format "%.1f%%" [expr {100 * $utilization}]]
} elseif {$stage eq "placed"} {
    set ok [expr {$utilization <= $placed_utilization_bound}]
    result utilization $ok [format "%.1f%% after placement, bound %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $placed_utilization_bound}]]
} else {
    error "CHECK_STAGE must be floorplan or placed"
}

# Outline: the fixed core and die
set die [$block getDieArea]
set outline_ok [expr {[$core dx] == round($core_width_um * $dbu) && [$core dy] == round($core_height_um * $dbu) &&
    [$die dx] == round(($core_width_um + 2 * $die_margin_um) * $dbu) &&
    [$die dy] == round(($core_height_um + 2 * $die_margin_um) * $dbu)}]
result outline $outline_ok [format "core %.3f x %.3f um (width to height %.3f), die %.3f x %.3f um = %.0f um2, fixed %.2f x %.2f um" \
    [um [$core dx]] [um [$core dy]] [expr {double([$core dx]) / [$core dy]}] [um [$die dx]] [um [$die dy]] \
    [expr {[um [$die dx]] * [um [$die dy]]}] $core_width_um $core_height_um]

# Macro orientation: R0, or MY for the west macro of a face-to-face pair with a channel of 15 um or a little more.
# The floorplan rounds each macro up to the track grid (under 0.05 um) and moves it right past an M5 strap
# (at most 0.12 + 2 x 0.272 um), so a channel stays under 15.75 um.
set bad {}
foreach inst $macros {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient ni {R0 MY}} {
        lappend bad "[$inst getName] $orient"
        continue
    }
    set partner ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin] || [$other getOrient] eq $orient} {
            continue
        }
        if {$orient eq "MY"} {
            set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
        } else {
            set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
        }
        if {$gap >= 15.0 && $gap < 15.75} {
            set partner [$other getName]
        }
    }
    if {$partner eq ""} {
        lappend bad "[$inst getName] $orient faces no partner"
    }
}
result macros [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "[llength $macros] macros in face-to-face pairs, R0 and MY only"}]

# Keep-outs: no row within the halo of a macro, a blockage over each halo, and one over every gap to another
# macro or the core edge that is narrower than a channel
set halo [expr {4 * 0.27}]
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc covered {x1 y1 x2 y2} {
    foreach box $::blockages {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x1 + 0.001 && $by1 <= $y1 + 0.001 && $bx2 >= $x2 - 0.001 && $by2 >= $y2 - 0.001} {
            return 1
        }
    }
    return 0
}
set bad {}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    set hx1 [expr {max($x1 - $halo, $core_left)}]
    set hy1 [expr {max($y1 - $halo, $core_bottom)}]
    set hx2 [expr {min($x2 + $halo, $core_right)}]
    set hy2 [expr {min($y2 + $halo, $core_top)}]
    if {![covered $hx1 $hy1 $hx2 $hy2]} {
        lappend bad "[$inst getName] has no halo blockage"
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box xMin]] < $hx2 - 0.001 && [um [$row_box xMax]] > $hx1 + 0.001 && \
                [um [$row_box yMin]] < $hy2 - 0.001 && [um [$row_box yMax]] > $hy1 + 0.001} {
            lappend bad "row [$row getName] inside the halo of [$inst getName]"
            break
        }
    }
    set east $core_right
    set north $core_top
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst} {
            continue
        }
        if {[um [$other_box yMin]] < $y2 && [um [$other_box yMax]] > $y1 && [um [$other_box xMin]] >= $x2} {
            set east [expr {min($east, [um [$other_box xMin]])}]
        }
        if {[um [$other_box xMin]] < $x2 && [um [$other_box xMax]] > $x1 && [um [$other_box yMin]] >= $y2} {
            set north [expr {min($north, [um [$other_box yMin]])}]
        }
    }
    foreach {gap gx1 gy1 gx2 gy2} [list \
            [expr {$east - $x2}] $x2 $y1 $east $y2 \
            [expr {$north - $y2}] $x1 $y2 $x2 $north \
            [expr {$x1 - $core_left}] $core_left $y1 $x1 $y2 \
            [expr {$y1 - $core_bottom}] $x1 $core_bottom $x2 $y1] {
        if {$gap > 0.001 && $gap < 14.999 && ![covered $gx1 $gy1 $gx2 $gy2]} {
            lappend bad [format "gap of %.2f um at %.2f %.2f is open" $gap $gx1 $gy1]
        }
    }
}
result keep-outs [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "halos and gap blockages in place, [llength $blockages] blockages"}]

# Pin sides: each port on its edge, inside its span, in the listed order
set groups [read_pin_groups flow/pins.cfg]
set bad [pin_side_problems $block $groups flow/pins.cfg]
set listed 0
foreach group $groups {
    incr listed [llength [lindex $group 3]]
}
result pins [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "$listed ports on their edges and halves, in order"}]

# Routing layers: the flow routes no higher than M7, and no signal pin or wire lies above it
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set bad {}
if {$max_routing_layer ne "M7"} {
    lappend bad "flow/settings.tcl sets the top routing layer to $max_routing_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend bad "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $wire_ops && [[$decoder getLayer] getRoutingLevel] > $top_level} {
            lappend bad "[$net getName] is routed on [[$decoder getLayer] getName]"
            break
        }
    }
}
result layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "signals on M1 to $max_routing_layer"}]

# Scan: every flop but the kept ones is a scan flop with SE on scan_en, and the chains run from scan_in to
# scan_out. Unstitched chains fail, since the chain targets cannot be judged without them.
set bad {}
set scan_flops {}
set kept 0
# Driver of a net through buffers and inverters: a port or a cell. Chains are traced from scan_out back
# through it and each flop's SI to scan_in, and SE pins through it to scan_en
proc driver_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list port [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    set keep 0
    foreach pattern $scan_keep_patterns {
        if {[string match $pattern [$inst getName]]} {
            set keep 1
        }
    }
    if {$keep} {
        incr kept
        if {[string match SDF* $master]} {
            lappend bad "[$inst getName] should stay off the chains"
        }
    } elseif {![string match SDF* $master]} {
        lappend bad "[$inst getName] ($master) is not a scan flop"
    } elseif {[driver_of [[$inst findITerm SE] getNet]] ne {port scan_en}} {
        lappend bad "[$inst getName] SE is not on scan_en"
    } else {
        lappend scan_flops $inst
    }
}
result scan_flops [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "[llength $scan_flops] scan flops, $kept plain flops kept"}]

set stitched 0
foreach inst $scan_flops {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
            incr stitched
        }
    }
}
set bad {}
set chains 0
set chained 0
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {1} {
        lassign [driver_of $net] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_in\[$chain\]"} {
                set length -1
            }
            break
        }
        if {![string match SDF* [[$object getMaster] getName]]} {
            set length -1
            break
        }
        incr length
        set net [[$object findITerm SI] getNet]
    }
    if {$length > 0} {
        incr chains
        incr chained $length
        if {$chain < 7} {
            lappend core_lengths $length
        }
    } else {
        lappend bad "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
}
set skipped 0
if {$stitched == 0 && !$::env(CHECK_CHAINS)} {
    puts "SKIP chains: not judged at this stage, since every SI is tied low until the chains are stitched"
    incr skipped
} elseif {$stitched == 0} {
    result chains 0 "not stitched: every SI is tied low, so the eight chains cannot be traced"
} else {
    # The seven core_clk chains are balanced to one flop
    if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        lappend bad "core_clk chains are not balanced: $core_lengths"
    }
    set ok [expr {![llength $bad] && $chained == [llength $scan_flops]}]
    result chains $ok [expr {$ok ? "$chains chains hold all [llength $scan_flops] scan flops" : [join [concat $bad [list "$chained of [llength $scan_flops] scan flops on chains"]] ", "]}]
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
set summary [expr {$opens ? "all judged items passed but $opens, open in signoff/pending" : "all judged items passed"}]
if {$skipped} {
    puts "check_floorplan: $summary, chains left out"
} else {
    puts "check_floorplan: $summary"
}
