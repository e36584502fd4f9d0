# Driver sizing for the routed ECOs (flow/route_eco.tcl and flow/eco_repair.tcl): a slow net's driver to SL in
# its own footprint, or to the next drive of its function.

# Threshold-voltage swaps keep a cell's footprint and pins (the kit's L, R and SL cells share one layout), so that
# they need no new placement or wire and the extracted parasitics stay valid. The driver of a slow net with too
# few loads to split goes to SL first; eco_a's ECO stage left two such nets (10 and 17 loads on R cells at up to
# 400 ps, run eco-3), and its routed ECO's upsizing changed footprints, whose 14 nets then did not route clean
# beside the held wiring in four attempts.
proc same_footprint {old_master new_master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_base
    regsub {_ASAP7_75t_(L|R|SL)$} $new_master {} new_base
    return [expr {$old_base eq $new_base}]
}
proc swap_to_slvt {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast]} {
        return 0
    }
    if {[[ord::get_db] findMaster $fast] eq "NULL"} {
        return 0
    }
    foreach pattern $::dont_use_repair {
        if {[string match $pattern $fast]} {
            return 0
        }
    }
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $fast
    puts "routed ECO: [$inst getName] from $master to $fast"
    return 1
}

# The driver of a slow net with too few loads to split takes the smallest cell of its function and threshold
# voltage with at least twice its drive (AO21x1 to AO21x2, INVx1 to INVx2). eco-3's reroute left such nets of 10
# and 17 loads at up to 408 ps, driven by x1 cells.
proc drive_strength {text} {
    if {[string index $text 0] eq "p"} {
        return [expr {double("0.[string range $text 1 end]")}]
    }
    return [expr {double($text)}]
}
proc upsize_driver {net load_count} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "routed ECO: [$net getName] has no driver to upsize"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)x(p?[0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive fast flavor]} {
        error "routed ECO: [$net getName] is driven by $master, whose drive the routed ECO cannot read"
    }
    set strength [drive_strength $drive]
    set best {}
    set best_strength 0
    foreach lib_cell [get_lib_cells */${function}x*_ASAP7_75t_$flavor] {
        set name [get_name $lib_cell]
        if {![regexp "^${function}x(p?\[0-9\]+)${fast}_ASAP7_75t_$flavor\$" $name -> other]} {
            continue
        }
        set kept_out 0
        foreach pattern $::dont_use_repair {
            if {[string match $pattern $name]} {
                set kept_out 1
            }
        }
        set other_strength [drive_strength $other]
        if {!$kept_out && $other_strength >= 2 * $strength && ($best eq "" || $other_strength < $best_strength)} {
            set best $name
            set best_strength $other_strength
        }
    }
    set inst_name [string map {\\ {}} [$driver getName]]
    if {$best eq ""} {
        puts "routed ECO: [$net getName] has $load_count loads, too few to split, and its driver $inst_name\
            ($master) has no stronger cell in repair"
        return 0
    }
    replace_cell [get_cells $inst_name] $best
    puts "routed ECO: [$net getName] has $load_count loads, too few to split: its driver $inst_name from $master\
        to $best"
    return 1
}
