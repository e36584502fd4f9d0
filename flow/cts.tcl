# Clock trees of vle for core_clk and hclk, with the macro clock pins hung on the register tree, then repair of
# setup and hold at SS and FF together
set stage_input $::env(FLOW_OUT)/3_place.odb
source flow/load.tcl
source flow/checks.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# The tree builder would give the macros a tree of their own, clocked well ahead of the flops. Their clock pins
# come off their nets for the build and go back on a leaf of the same clock afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        lappend macro_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "macro clock pins taken off: [expr {[llength $macro_clock_pins] / 2}]"

# Trees in the flops' Vt, wires estimated on M5 (load.tcl)
set clock_root_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -repair_clock_nets

# Each macro clock pin joins the nearest buffer that drives flops of its own clock net's tree. Dummy loads
# of the tree builder are buffers without an output net.
proc tree_leaves {net} {
    set leaves {}
    set drives_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[tree_leaves $output]
            }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            set drives_sinks 1
        }
    }
    if {$drives_sinks} {
        lappend leaves $net
    }
    return $leaves
}

proc net_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

set macro_leaf_reach [expr {25 * [$block getDbUnitsPerMicron]}]
set macro_clock_buffer BUFx4_ASAP7_75t_$primary_vt
set macro_buffers 0
foreach {iterm net} $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance {}
    foreach leaf [tree_leaves $net] {
        lassign [net_driver_center $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no flop leaf on the tree of [$net getName] for [[$iterm getInst] getName]"
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

    # A pin far from every leaf, such as a parameter RAM's write clock among the few hclk flops, gets a buffer
    # of its own beside it, so that the leaf does not drive the long wire's load and slew
    if {$best_distance > $macro_leaf_reach} {
        set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] "macro_clock_buffer_[incr macro_buffers]"]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block "macro_clock_net_$macro_buffers"]
        $buffered setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $buffered
        $iterm connect $buffered
        puts "$pin_name on [$best getName] through [$buffer getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
    } else {
        $iterm connect $best
        puts "$pin_name on [$best getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
    }
}

# The gated trees keep the tree builder's buffers. Cutting them to BUFx4 (run grt-5) thinned the densest bin, but a
# register's 24 flops lie up to 55 um apart, and the sign-off found 603 clock pins over the 60 ps slew limit at TT
# on the routed views of run route-6.

# Port budgets now follow the built tree
set ::clock_tree_built 1
read_checked_sdc $stage_sdc

detailed_placement
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > $report_dir/cts_hold_before_repair.txt

# Hold at FF and setup at SS, each with a margin for the step from estimates to extracted wires. A hold margin
# of 15 ps put 9,079 endpoints into repair (over 1,100 of them scan paths), against about 2,000 at 0 ps.
set setup_margin 10
set hold_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The kit's hold buffers (HB*xp67) are freed for hold repair only: each gives two to four buffers' delay, and
# the macro data pins alone need over 100 ps at FF
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $out_dir/4_cts.odb
