# Scan flops: every DFFHQN becomes its SDFH twin, with SE on scan_en and SI tied low until the chains are stitched
set stage_input $::env(FLOW_OUT)/2_1_floorplan.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low_cell]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }

    # Synchronizer first stages and the reset synchronizers stay plain flops, off the chains
    set keep 0
    foreach pattern $scan_keep_patterns {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        incr kept
        continue
    }
    if {![regexp $scan_twin_pattern $master_name -> drive flavor]} {
        error "flop $name ($master_name) has no scan twin"
    }

    # SDFH has the same CLK, D and QN, so the connections carry over
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [format $scan_twin_format $drive $flavor]] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect $tie_net
    incr swapped
}
global_connect

# The tie net holds every SI pin until stitching replaces it, so repair leaves it alone
set_dont_touch [get_nets scan_tie_low]
puts "scan flops $swapped, plain flops kept $kept"

write_db $out_dir/2_2_scan.odb
