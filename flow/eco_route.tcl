# Detailed routing of a change on a routed database, shared by the routed ECO of the base design and the ECO stage
# of each revision. The caller has destroyed the wires of the nets it changed and run the incremental global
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
# routed database or its SPEF. Should the router stop with DRT-1231 (a pin without access point) on a net that
# the change did not touch, that net loses its wires in the caller's database too and is routed with the changed
# nets in a new session, at most three attempts in all.

# Nets routed by earlier calls in this session: their wires are not in the caller's database, so they are routed
# again with each later change
set ::eco_routed_nets [dict create]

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
    set attempts 0
    set retried 0
    while 1 {
        incr attempts
        set list_file $out_dir/${tag}_nets.txt
        set channel [open $list_file w]
        puts $channel [join [dict keys $::eco_routed_nets] \n]
        close $channel
        file delete -force $output
        write_db $input
        puts "$tag routing, attempt $attempts: [dict size $::eco_routed_nets] nets in a session of its own"
        set log $report_dir/${tag}_route_$attempts.log
        set threads [expr {[info exists ::eco_drt_threads] ? $::eco_drt_threads : 12}]
        set failed [catch {exec env ECO_DRT_THREADS=$threads ECO_DRT_INPUT=$input ECO_DRT_OUTPUT=$output ECO_DRT_NETS=$list_file \
            ECO_DRT_TAG=$tag openroad -no_init -no_splash -exit flow/eco_drt.tcl >& $log} message]
        set channel [open $log r]
        set text [read $channel]
        close $channel
        if {!$failed && [file exists $output]} {
            break
        }
        if {![regexp {DRT-1231} $text]} {
            error "detailed routing of the $tag change failed, see $log: $message"
        }
        if {$attempts >= 3} {
            error "detailed routing of the $tag change stopped with DRT-1231 three times, see $log"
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
    set channel [open $report_dir/${tag}_routing.txt r]
    set summary [read $channel]
    close $channel
    if {![regexp {violations (\d+)} $summary -> violations]} {
        error "$report_dir/${tag}_routing.txt: no violation count"
    }
    puts "$tag routing: $violations router violations after $attempts attempts"
    return [dict create violations $violations retried $retried attempts $attempts \
        nets [dict keys $::eco_routed_nets] db $output]
}
