source flow/settings.tcl
source flow/corners.tcl

set folder $::env(VIEW_FOLDER)
set corner $::env(VIEW_CORNER)
foreach file [dict get $corner_liberty $corner] {
    read_liberty $file
}
read_db $::env(FLOW_BUILD)/final/comber_afc.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

if {$::env(VIEW_KIND) eq "layout"} {
    # VIA RESISTANCE
    # The platform's wire estimate leaves a tenth of the technology LEF's via resistance in the
    # database, so every cut layer takes the LEF's figure back before the hand-off extraction.
    set file [open $tech_lef]
    set layer ""
    set cut 0
    set cuts 0
    foreach line [split [read $file] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr cuts
            set cut 0
        }
    }
    close $file
    if {$cuts != 7} {
        error "$cuts cut layers read from $tech_lef, 7 expected"
    }

    # PARASITICS
    # One extraction at the rules' nominal capacitance, scaled into a file for each corner with
    # the flow's corner margins. Port nets are left out because the pads' Liberty counts their
    # metal.
    set nominal $folder/comber_afc_nominal.spef
    extract_wires $nominal
    foreach view_corner {slow typical fast} {
        file rename -force [scaled_wires $nominal $view_corner] $folder/comber_afc_$view_corner.spef
    }
    file delete $nominal
}
read_spef $folder/comber_afc_$corner.spef
report_worst_slack -max
report_worst_slack -min

if {$::env(VIEW_KIND) eq "model"} {
    # TIMING MODEL
    # Each corner is written in a session of its own. With several corners loaded, the fast
    # model would take the slow corner's clock-to-output and hide hold misses at the next level.
    set model $folder/comber_afc_$corner.lib
    write_timing_model -library_name comber_afc_$corner $model

    # The model writer gives IOVDD the core voltage, so it takes the pad library's instead.
    set file [open [lindex [dict get $corner_liberty $corner] 1]]
    set found [regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $file] -> io_voltage]
    close $file
    set file [open $model]
    set text [read $file]
    close $file
    if {!$found || [regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $io_voltage)" text] != 1} {
        error "cannot set the IOVDD voltage of $model"
    }
    set file [open $model w]
    puts -nonewline $file $text
    close $file
} else {
    # LAYOUT VIEWS
    # Bond pads, pad corners, I/O fillers and row fill have no function, so the netlist leaves
    # them out. Supplies are left out too.
    write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $folder/comber_afc.v
    write_abstract_lef $folder/comber_afc.lef
}
