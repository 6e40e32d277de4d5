proc open_stage {name} {
    foreach file $::liberty_files {
        read_liberty $file
    }
    read_db $::env(FLOW_BUILD)/$name/$name.odb
    read_sdc $::func_sdc
}

# A net that bears the name of an instance, as the nets made beside new buffers and tie cells
# do, takes the suffix _net, because a Verilog netlist cannot hold both under one name.
proc save_stage {name} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
        }
    }
    set folder $::env(FLOW_BUILD)/$name
    file mkdir $folder
    write_def $folder/$name.def
    write_db $folder/$name.odb
}

# ROUTER MARKERS
# A via beside a supply via stack, or a pin among the closely set pins of a turned SRAM, can
# leave markers that no round of the router clears. The cells of the nets on each marker that
# stand within reach of it move aside, the nets on it and on the SRAM pins near it lose their
# wires, and the router takes them again with vias allowed inside the pins, so that the SRAM
# pins can be reached from Metal1.
proc clear_markers {folder} {
    set markers {}
    set report [open $folder/drc.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            set names [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend markers [list $names [ord::microns_to_dbu [expr {($x0 + $x1) / 2}]] [ord::microns_to_dbu [expr {($y0 + $y1) / 2}]]]
        }
    }
    close $report
    puts "router markers: [llength $markers]"

    if {[llength $markers]} {
        set block [ord::get_db_block]
        set reach [ord::microns_to_dbu $::marker_reach]
        set step [ord::microns_to_dbu $::marker_step]
        set nets {}
        set moved {}
        global_route -start_incremental
        foreach marker $markers {
            lassign $marker names x y
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                dict set nets $name $net
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock]} {
                        foreach pin [$inst getITerms] {
                            set other [$pin getNet]
                            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
                                continue
                            }
                            lassign [$pin getAvgXY] found px py
                            if {$found && abs($px - $x) <= $reach && abs($py - $y) <= $reach} {
                                dict set nets [$other getName] $other
                            }
                        }
                        continue
                    }
                    set box [$inst getBBox]
                    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {[$inst isFixed] || [dict exists $moved [$inst getName]] || abs($centre - $x) > $reach || abs($middle - $y) > $reach} {
                        continue
                    }
                    lassign [$inst getLocation] left bottom
                    $inst setLocation [expr {$left + ($centre < $x ? -$step : $step)}] $bottom
                    dict set moved [$inst getName] 1
                }
            }
        }
        puts "moved cells: [dict keys $moved]"
        puts "nets routed again: [dict keys $nets]"
        detailed_placement
        global_route -end_incremental
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
            -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal2 \
            -output_drc $folder/drc.rpt {*}$::detail_route_options {*}$::marker_route_options
        check_antennas -report_file $folder/antenna.rpt
    }
}

# BOND PAD EXITS
# The gap between a bond pad's square {x0 y0 x1 y1} and the pad cell that it serves, in database
# units, which the merge fills with a strap of each metal. The pad cell bears the bond pad's name
# without the prefix IO_BOND_.
proc bond_pad_exit {name square} {
    set pad [[ord::get_db_block] findInst [string range $name [string length IO_BOND_] end]]
    if {![string match IO_BOND_* $name] || $pad eq "NULL"} {
        error "bond pad $name serves no pad cell"
    }
    lassign $square bx0 by0 bx1 by1
    set p [$pad getBBox]
    if {[$p yMin] >= $by1} {
        set exit [list $bx0 $by1 $bx1 [$p yMin]]
    } elseif {[$p yMax] <= $by0} {
        set exit [list $bx0 [$p yMax] $bx1 $by0]
    } elseif {[$p xMin] >= $bx1} {
        set exit [list $bx1 $by0 [$p xMin] $by1]
    } elseif {[$p xMax] <= $bx0} {
        set exit [list [$p xMax] $by0 $bx0 $by1]
    } else {
        error "bond pad $name overlaps its pad cell"
    }
    lassign $exit x0 y0 x1 y1
    set length [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$length != [ord::microns_to_dbu $::bond_pad_exit]} {
        error "bond pad $name stands [ord::dbu_to_microns $length] um from its pad cell, not $::bond_pad_exit"
    }
    return $exit
}
