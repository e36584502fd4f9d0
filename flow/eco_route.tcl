# Detailed routing of a change on a routed database, used by the routed ECO of the base design and of the
# revisions, and by eco_b's ECO stage (eco_a's routes every signal net again along its guides instead,
# flow/eco_reroute.tcl). The caller has destroyed the wires of the nets it changed and run the incremental global
# routing, which left guides on every net.
#
# The router takes every net that has guides, and in its first pass rips up and lays again whatever lies in each
# of its windows, so on its own it works on the whole block (1,296,732 violations at 30% of its first pass on
# route-9). Taking the guides off the other nets while it ran (run reco-1) still cost a first pass over the whole
# block of about 20 minutes, left about 1,500 violations at 90% of it, and stopped with DRT-1231 on an unchanged
# scan enable pin 60 um from the nearest change; its retry in the same session kept the first run's wires in
# memory. The routing therefore runs in a session of its own (flow/eco_drt.tcl), where every other net is held
# as special wiring, which the router keeps as fixed shapes: it then routes only the changed nets.
#
# The caller's session keeps the database as it was before detailed routing. It writes that database, the child
# session routes it and writes the routed one, whose path the result names; extraction and timing then read the
# routed database or its SPEF. The router's checker then runs on the routed database in a third session
# (flow/eco_check.tcl), since the router missed corner spacing against the held wiring (run so-7); its markers
# count with the router's and become keep-outs for the next attempt, but for those between a held net and a cell
# that the change placed, whose held net is released. Should the router stop with DRT-1231 (a pin without access point) on a net that
# the change did not touch, or leaves markers against nets that it holds, those nets lose their wires in the
# caller's database too and are routed with the changed nets in a new session. Attempts before the last stop
# after five router iterations, so that nets which must give way are found early: ECO A's 988 nets fell from
# 1,104 markers to 113 in five iterations and stayed near 50 for the next seven (19 minutes on 8 threads), each
# held net fixed where it lay. At most four attempts in all.

# Nets routed by earlier calls in this session: their wires are not in the caller's database, so they are routed
# again with each later change. Keep-outs likewise: {{layer x1 y1 x2 y2} held_nets} with the box in database
# units and the names of the held nets that the keep-out's marker named.
set ::eco_routed_nets [dict create]
set ::eco_keepouts {}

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

# The router's marker count in its report
proc eco_violations {report} {
    if {![file exists $report]} {
        error "$report: no violation report"
    }
    set channel [open $report r]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# The markers of a report as keep-outs {{layer x1 y1 x2 y2} held_nets}: the marker's box bloat um wider on each
# side, in database units ("bbox = (X1, Y1) - (X2, Y2) on Layer NAME", in um), and the signal nets of its sources
# ("srcs: net:NAME ...") that are not routed in this session
proc eco_marker_keepouts {report bloat} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set keepouts {}
    set pattern {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)}
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        if {![regexp $pattern $marker match x1 y1 x2 y2 layer]} {
            error "$report: a marker without a box: [string trim $marker]"
        }
        if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
            error "$report names an unknown layer: $layer"
        }
        set held {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
            if {[$block findNet $name] eq "NULL"} {
                error "$report names an unknown net: $name"
            }
            if {![dict exists $::eco_routed_nets $name]} {
                lappend held $name
            }
        }
        lappend keepouts [list [list $layer [expr {round(($x1 - $bloat) * $units)}] \
            [expr {round(($y1 - $bloat) * $units)}] [expr {round(($x2 + $bloat) * $units)}] \
            [expr {round(($y2 + $bloat) * $units)}]] $held]
    }
    if {[llength $keepouts] != [eco_violations $report]} {
        error "$report: [eco_violations $report] markers, [llength $keepouts] boxes read"
    }
    return $keepouts
}

# The held signal nets that the router's markers name (report of detailed_route -output_drc: "srcs: net:NAME ..."),
# supplies, clock nets (the clock tree's wiring stays as built) and nets routed already left out
proc eco_marker_nets {report} {
    set block [ord::get_db_block]
    if {![file exists $report]} {
        error "$report: no violation report"
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$report names an unknown net: $name"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $::eco_routed_nets $name]} {
            continue
        }
        dict set nets $name $net
    }
    return [dict values $nets]
}

# The keep-outs that the router's own markers touch (report of detailed_route -output_drc, a marker whose sources
# name an obstruction, on the keep-out's layer, its box touching or overlapping the keep-out's): the router could
# not route a changed net clear of them. Returns {keep-outs held_nets}, the keep-outs as ::eco_keepouts holds them
# and the held nets that their markers named, supplies, special nets and nets routed already left out. Clock nets
# stay in: a keep-out next to a clock leaf's wire that a changed net cannot pass is cleared only by routing that
# leaf again with the change (run route-14: the router's own markers, 5 of 10 in the third attempt and 9 of 12 in
# the last, lay against keep-outs, among them one between a changed net and a gated clock leaf at one register).
proc eco_blocked_keepouts {report} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    if {![file exists $report]} {
        error "$report: no violation report"
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set pattern {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)}
    set blocked {}
    set nets [dict create]
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        if {![regexp {obstruction} $marker]} {
            continue
        }
        if {![regexp $pattern $marker match x1 y1 x2 y2 layer]} {
            error "$report: a marker without a box: [string trim $marker]"
        }
        set x1 [expr {round($x1 * $units)}]
        set y1 [expr {round($y1 * $units)}]
        set x2 [expr {round($x2 * $units)}]
        set y2 [expr {round($y2 * $units)}]
        foreach keepout $::eco_keepouts {
            lassign [lindex $keepout 0] keepout_layer kx1 ky1 kx2 ky2
            if {$keepout_layer ne $layer || $x1 > $kx2 || $x2 < $kx1 || $y1 > $ky2 || $y2 < $ky1} {
                continue
            }
            if {$keepout ni $blocked} {
                lappend blocked $keepout
            }
            foreach name [lindex $keepout 1] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "a keep-out names an unknown net: $name"
                }
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
                    [dict exists $::eco_routed_nets $name]} {
                    continue
                }
                dict set nets $name $net
            }
        }
    }
    return [list $blocked [dict values $nets]]
}

# Routes the changed nets in detail in a session of its own. changed_nets: names of the nets whose wires the caller
# destroyed; tag: report and database name prefix. Returns a dict with the router's violation count, the retried
# net count, the attempts, the names of all nets routed and the routed database.
proc eco_detailed_route {changed_nets tag} {
    global out_dir report_dir
    set block [ord::get_db_block]
    foreach name $changed_nets {
        dict set ::eco_routed_nets $name 1
    }
    set input $out_dir/${tag}_preroute.odb
    set output $out_dir/${tag}_routed.odb
    set max_attempts 4
    set attempts 0
    set retried 0
    set uncapped 0
    while 1 {
        incr attempts
        # Attempts before the last stop after five router iterations, unless an earlier one left markers only
        # between routed nets: their markers name the held nets that must give way
        set capped [expr {$attempts < $max_attempts && !$uncapped}]
        set list_file $out_dir/${tag}_nets.txt
        set channel [open $list_file w]
        puts $channel [join [dict keys $::eco_routed_nets] \n]
        close $channel
        set keepout_file $out_dir/${tag}_keepouts.txt
        set channel [open $keepout_file w]
        foreach keepout $::eco_keepouts {
            puts $channel [lindex $keepout 0]
        }
        close $channel
        file delete -force $output
        write_db $input
        set note [expr {$capped ? ", at most five router iterations" : ""}]
        puts "$tag routing, attempt $attempts: [dict size $::eco_routed_nets] nets in a session of its own$note"
        set log $report_dir/${tag}_route_$attempts.log
        set threads [expr {[info exists ::eco_drt_threads] ? $::eco_drt_threads : 12}]
        set end_iteration [expr {$capped ? 5 : ""}]
        set failed [catch {exec env ECO_DRT_THREADS=$threads ECO_DRT_END_ITER=$end_iteration ECO_DRT_INPUT=$input \
            ECO_DRT_OUTPUT=$output ECO_DRT_NETS=$list_file ECO_DRT_KEEPOUTS=$keepout_file ECO_DRT_TAG=$tag \
            openroad -no_init -no_splash -exit flow/eco_drt.tcl >& $log} message]
        set channel [open $log r]
        set text [read $channel]
        close $channel
        if {!$failed && [file exists $output]} {
            # The router's own markers against held nets name nets that must give way
            set released [eco_marker_nets $report_dir/${tag}_drc.rpt]

            # A keep-out that the router's own markers touch goes, and the held nets of the marker that made it
            # are released, so that the router spaces them from the changed net itself
            lassign [eco_blocked_keepouts $report_dir/${tag}_drc.rpt] blocked blocked_nets
            set released [lsort -unique [concat $released $blocked_nets]]
            set kept {}
            foreach keepout $::eco_keepouts {
                if {$keepout ni $blocked} {
                    lappend kept $keepout
                }
            }
            set ::eco_keepouts $kept

            # The router's checker on the routed database in a session of its own (flow/eco_check.tcl). Its
            # markers lie between routed and held nets, on rules that the router did not check against held
            # wiring (corner spacing), so releasing the held net only moved the miss to its next neighbor (run
            # reco-2: 8, then 6 new markers). Each marker instead becomes a keep-out on its layer for the next
            # attempt, which the router does respect, and the held net stays where it is. The keep-out is the
            # marker's box 2 nm wider on each side: held 18 nm (the metal spacing) from it, a routed corner lies
            # 20 nm (the corner spacing of M2 and M3) from the held corner. Boxes 20 nm wider left the router
            # three markers against them after five iterations (trial of reco-2).
            set check_log $report_dir/${tag}_check_$attempts.log
            if {[catch {exec env ECO_DRT_THREADS=$threads ECO_CHECK_DB=$output ECO_DRT_NETS=$list_file \
                ECO_CHECK_REPORT=$report_dir/${tag}_check.rpt openroad -no_init -no_splash -exit \
                flow/eco_check.tcl >& $check_log} message]} {
                error "the router's checker on the $tag change failed, see $check_log: $message"
            }
            set keepouts [eco_marker_keepouts $report_dir/${tag}_check.rpt 0.002]

            # A held wire over a cell that the change placed can only move itself, so its net is released like
            # those of the router's markers
            set cell_report $report_dir/${tag}_check.rpt.cells
            if {![file exists $cell_report]} {
                error "the router's checker on the $tag change wrote no $cell_report"
            }
            set released [lsort -unique [concat $released [eco_marker_nets $cell_report]]]
            foreach report [list $report_dir/${tag}_check.rpt $cell_report] {
                set channel [open $report r]
                set markers [read $channel]
                close $channel
                set channel [open $report_dir/${tag}_drc.rpt a]
                puts -nonewline $channel $markers
                close $channel
            }
            set violations [eco_violations $report_dir/${tag}_drc.rpt]
            puts "$tag routing, attempt $attempts: $violations markers, [llength $keepouts] of them from the\
                router's checker"
            if {$violations == 0 || $attempts >= $max_attempts} {
                break
            }
            if {![llength $released] && ![llength $keepouts] && ![llength $blocked]} {
                if {!$capped} {
                    break
                }
                puts "$tag routing left $violations markers between routed nets: the router runs again uncapped"
                set uncapped 1
                continue
            }
            foreach net $released {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                dict set ::eco_routed_nets [$net getName] 1
                incr retried
            }
            # A keep-out holds a routed net off a held net's wire. Once that net is released, its wire is gone and
            # the router spaces the two nets itself, so the keep-out goes, old or new: on route-11's routed ECO a
            # short between a hold buffer's net and a held net became a keep-out over the buffer's pin while the
            # router released that held net, and the uncapped last attempt ended on 5 markers against the
            # keep-out alone.
            set kept {}
            set dropped 0
            foreach keepout [concat $::eco_keepouts $keepouts] {
                set free 1
                foreach name [lindex $keepout 1] {
                    if {[dict exists $::eco_routed_nets $name]} {
                        set free 0
                    }
                }
                if {$free} {
                    lappend kept $keepout
                } else {
                    incr dropped
                }
            }
            set ::eco_keepouts $kept
            puts "$tag routing: [llength $released] held nets lose their wires, [llength $keepouts] keep-outs are\
                added, [llength $blocked] dropped where the router's markers touched them and $dropped with their\
                released held nets, and the router runs again"
            continue
        }
        if {![regexp {DRT-1231} $text]} {
            error "detailed routing of the $tag change failed, see $log: $message"
        }
        if {$attempts >= $max_attempts} {
            error "detailed routing of the $tag change stopped with DRT-1231 in its last attempt, see $log"
        }
        set stuck [eco_stuck_nets $text]
        puts "$tag DRT-1231 on [llength $stuck] nets: their wires go and the router runs again"
        foreach net $stuck {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            dict set ::eco_routed_nets [$net getName] 1
            incr retried
        }
    }
    puts "$tag routing: $violations router violations after $attempts attempts"
    return [dict create violations $violations retried $retried attempts $attempts \
        nets [dict keys $::eco_routed_nets] db $output]
}
