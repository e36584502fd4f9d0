# Clock-pin slew at the typical corner on a routed database's extracted wires, in a session of its own, for the
# routed ECO. The flow's tree, its repair and its timing judge slew at SS and FF, where the SDC's limit applies;
# the specification's clock limit is 60 ps at a clock pin at typical. Writes CLOCK_TT_REPORT: one line for each
# clock net with a load pin over the repair threshold, "net worst_slew_ps loads driver_master", then a last line
# "clock pins N, worst W ps, over 60 ps C".
source flow/settings.tcl
set_thread_count 12
suppress_message STA 1212

# A net is repaired from 54 ps, 10% under the limit, since the repair moves the wires round it
set repair_ps 54.0
set limit_ps 60.0

foreach flavor $vt_names {
    foreach file [list AO_${flavor}_TT_nldm_211120.lib.gz INVBUF_${flavor}_TT_nldm_220122.lib.gz \
        OA_${flavor}_TT_nldm_211120.lib.gz SIMPLE_${flavor}_TT_nldm_211120.lib.gz SEQ_${flavor}_TT_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
foreach lib $macro_liberty {
    read_liberty $lib
}
read_db $::env(CLOCK_TT_DB)
set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/vle_func.sdc
read_spef $::env(CLOCK_TT_SPEF)

set pins 0
set worst 0.0
set over 0
set nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "clock pin [get_full_name $pin] has no slew"
    }
    incr pins
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
        incr over
    }
    if {$slew > $repair_ps} {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
            dict set nets $net $slew
        }
    }
}
if {$pins == 0} {
    error "no clock pin found"
}
set channel [open $::env(CLOCK_TT_REPORT) w]
dict for {net slew} $nets {
    set sta_net [get_nets $net]
    set driver [get_pins -of_objects $sta_net -filter "direction==output"]
    set loads [llength [get_pins -of_objects $sta_net -filter "direction==input"]]
    puts $channel [format "%s %.1f %d %s" $net $slew $loads [get_property [get_cells -of_objects $driver] ref_name]]
}
puts $channel [format "clock pins %d, worst %.1f ps, over %.0f ps %d" $pins $worst $limit_ps $over]
close $channel
puts [format "clock slew at TT: %d clock pins, worst %.1f ps, %d over %.0f ps, %d nets from %.0f ps" $pins $worst \
    $over $limit_ps [dict size $nets] $repair_ps]
