# Common start of every OpenROAD stage: settings, views, corners and the checked SDC
source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Libraries first, so the session's units are the cells' ps and fF
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [concat $liberty($corner) $macro_liberty] {
        read_liberty -corner $corner $lib
    }
}

# Design: the netlist with the physical views, or the previous stage's database
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lef $macro_lef] {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $design
}

# Read the SDC and fail on any name that matches nothing or any other SDC warning
proc read_checked_sdc {path} {
    set log [file join $::out_dir sdc_read.log]
    tee -file $log -quiet [list read_sdc $path]
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set problems [regexp -all -inline -line {^.*\[(WARNING|ERROR) STA-\d+\].*$} $text]
    if {[llength $problems]} {
        foreach {line level} $problems {
            puts $line
        }
        error "$path: [expr {[llength $problems] / 2}] SDC warnings"
    }
}

# Wire parasitics for estimates, and the clock wires on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use_repair
if {[file extension $stage_input] eq ".odb"} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}
set ::flow_scan_enable_free 1
if {![info exists stage_sdc]} {
    set stage_sdc constraints/vle_func.sdc
}
read_checked_sdc $stage_sdc
