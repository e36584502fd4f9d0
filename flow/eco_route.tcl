# Detailed routing of a change on a routed database, shared by the routed ECO of the base design and the ECO stage
# of each revision. The caller has destroyed the wires of the nets it changed and run the incremental global
# routing, which left guides on every net.
#
# The router takes every net that has guides and routes it again on top of any wires that it still has, so on its
# own it would work on the whole block (1,296,732 violations at 30% of its first pass on route-9). The changed
# nets therefore keep the new guides, and every other net keeps its wires and gives up its guides while the
# router runs, then gets them back. The router may still rip up and lay again a piece of such a net where it
# meets a changed one. Giving guides to the nets that ran past the changed cells as well (991 more nets on
# route-9's first repair round, their wires destroyed) left 14,406 violations after the router's first pass and
# 8,208 after its second, 27 minutes each, where the changed nets alone left 1,355 at 90% of the first pass, so
# only the changed nets are routed again.
#
# The router can stop with DRT-1231 (a pin without access point) on a net that was not changed, after its first
# pass (route-9: the scan enable pin of a register-file flop 60 um from the nearest changed cell, in both of the
# variants above). That net loses its wires too, gets its guides back, and the router runs again, at most three
# times in all. Known weakness: the router runs again in the same session, and there it kept the first run's
# wires in memory (run reco-1: its violation count began where the first run had stopped, 1,467, and rose by as
# much again in its first pass). The second run needs a session of its own.

# Guides of one net as plain lists, to restore them after the routing
proc eco_guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isConnectedToTerm]]
    }
    return $guides
}

proc eco_wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    return [list [$wire length] [$wire count]]
}

proc eco_restore_guides {net guides} {
    foreach guide $guides {
        lassign $guide layer via_layer box congested connected
        [odb::dbGuide_create $net $layer $via_layer $box $congested] setIsConnectedToTerm $connected
    }
}

# The nets named by DRT-1231 messages in a log text ("Pin INSTANCE/PIN does not have access point"). The database
# keeps the escapes that the message shows.
proc eco_stuck_nets {text} {
    set block [ord::get_db_block]
    set stuck {}
    foreach {line pin} [regexp -all -inline -line {^.*DRT-1231.*Pin (\S+) does not have access point.*$} $text] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$split < 0 || $inst eq "NULL"} {
            error "DRT-1231 names an unknown pin: $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "DRT-1231 names a pin without a net: $pin"
        }
        lappend stuck [$iterm getNet]
    }
    if {![llength $stuck]} {
        error "DRT-1231 without a pin that can be read"
    }
    return [lsort -unique $stuck]
}

# Routes the changed nets in detail. changed_nets: names of the nets whose wires the caller destroyed; tag: report
# name prefix. Returns a dict with the router's violation count, the retried and disturbed net counts, the
# attempts and the names of all nets routed again.
proc eco_detailed_route {changed_nets tag} {
    global report_dir
    set block [ord::get_db_block]
    set routed [dict create]
    foreach name $changed_nets {
        dict set routed $name 1
    }

    puts "$tag routing: [dict size $routed] nets routed again"

    set held_guides [dict create]
    set held_prints [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
            dict set held_guides [$net getName] [eco_guide_list $net]
            dict set held_prints [$net getName] [eco_wire_print $net]
            $net clearGuides
        }
    }
    puts "$tag routing: guides held on [dict size $held_guides] nets"

    set attempts 0
    set retried 0
    while 1 {
        incr attempts
        set log $report_dir/${tag}_route_$attempts.log
        if {![catch {tee -file $log [list detailed_route -output_drc $report_dir/${tag}_drc.rpt -verbose 1]} message]} {
            break
        }
        set channel [open $log r]
        set text "[read $channel]\n$message"
        close $channel
        if {![regexp {DRT-1231} $text]} {
            error "detailed routing of the $tag change failed: $message"
        }
        set stuck [eco_stuck_nets $text]
        if {$attempts >= 3} {
            error "detailed routing of the $tag change stopped with DRT-1231 three times: $message"
        }
        puts "$tag DRT-1231 on [llength $stuck] nets: their wires go and the router runs again"
        foreach net $stuck {
            set name [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            if {[dict exists $held_guides $name]} {
                eco_restore_guides $net [dict get $held_guides $name]
                dict unset held_guides $name
                dict unset held_prints $name
            }
            dict set routed $name 1
            incr retried
        }
    }
    set channel [open $report_dir/${tag}_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel

    # Held nets whose wires the router changed after all, then their guides back
    set disturbed 0
    dict for {name print} $held_prints {
        if {[eco_wire_print [$block findNet $name]] ne $print} {
            incr disturbed
        }
    }
    dict for {name guides} $held_guides {
        eco_restore_guides [$block findNet $name] $guides
    }
    puts "$tag routing: $violations router violations after $attempts attempts, $disturbed nets without guides\
        rewired by the router"
    return [dict create violations $violations retried $retried disturbed $disturbed attempts $attempts \
        nets [dict keys $routed]]
}
