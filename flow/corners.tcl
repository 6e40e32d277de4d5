# Opens the database of a stage with the views of every repair corner and the constraints of
# both modes, one scene for each pair. Once the clock tree stands, the constraints are read with
# clocks propagated.
proc open_corners {name {clocks propagated}} {
    foreach corner $::repair_corners {
        foreach file [dict get $::corner_liberty $corner] {
            read_liberty $file
        }
    }
    read_db $::env(FLOW_BUILD)/$name/$name.odb
    set ::clock_tree_built [expr {$clocks eq "propagated"}]
    read_modes
    foreach mode {func shift} {
        foreach corner $::repair_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_liberty $corner]
        }
    }
}

proc read_modes {} {
    foreach {mode file} [list func $::func_sdc shift $::shift_sdc] {
        read_sdc -mode $mode $file
        if {$::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

# The technology LEF's capacitances are about half of what extraction finds on routed wires, so
# estimates from here on take the platform's values, fitted to extraction.
proc set_wires {} {
    set_routing_layers -signal $::signal_layers
    source $::layer_rc_script
    set_wire_rc -signal -layers $::signal_rc_layers
    set_wire_rc -clock -layers $::clock_rc_layers
}

# Extraction writes a SPEF file beside the stage. The nets of the ports have no wires, only the
# metal of the pads, which the pads' Liberty already counts, so they are left out of the file.
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    set port_nets {}
    foreach net [get_nets -of_objects [get_ports *]] {
        dict set port_nets [get_full_name $net] 1
    }
    set nets {}
    foreach net [get_nets *] {
        if {![dict exists $port_nets [get_full_name $net]]} {
            lappend nets $net
        }
    }
    write_spef -nets $nets $spef
}

# The extraction rules are nominal, and each corner times a copy of the SPEF file with its
# capacitances scaled, as sign-off does.
proc scaled_wires {spef corner} {
    set scaled [file rootname $spef]_$corner.spef
    exec python3 flow/scale_spef.py $spef [dict get $::rc_scale $corner] $scaled
    return $scaled
}

proc read_wires {spef} {
    foreach corner $::repair_corners {
        set scaled [scaled_wires $spef $corner]
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $scaled
        }
        file delete $scaled
    }
}

# Worst setup and hold slack of each scene, one line each.
proc report_scenes {} {
    foreach scene [get_scenes] {
        set name [$scene name]
        set slacks {}
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $name -sort_by_slack] 0]
            if {$path eq ""} {
                lappend slacks none
            } else {
                lappend slacks [format %.3f [get_property $path slack]]
            }
        }
        puts [format "scene %-12s setup %8s  hold %8s" $name {*}$slacks]
    }
}
