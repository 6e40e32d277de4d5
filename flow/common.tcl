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
