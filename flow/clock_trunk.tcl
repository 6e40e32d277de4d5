set block [ord::get_db_block]
set database [ord::get_db]
set dbu [ord::microns_to_dbu 1]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

proc new_buffer {name master x y} {
    set inst [odb::dbInst_create $::block [$::database findMaster $master] $name]
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [output_iterm $inst] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# CLOCK PAD
set clock_port [$block findBTerm clk]
set clock_pad NULL
foreach iterm [[$clock_port getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set clock_pad [$iterm getInst]
    }
}
if {$clock_pad eq "NULL"} {
    error "no input pad on the clk port"
}
set root_net [[output_iterm $clock_pad] getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend root_loads $iterm
    }
}
puts "clock trunk: [$clock_pad getName] drives [$root_net getName] with [llength $root_loads] loads"

# CENTRE BAND
# The band runs between the SRAMs wholly below the core's middle and those wholly above it, from
# the east edge of the macros that span the middle to the east edge of the core.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set band_west [$core xMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } elseif {[$box yMin] > $middle} {
        set band_top [expr {min($band_top, [$box yMin])}]
    } else {
        set band_west [expr {max($band_west, [$box xMax] + $macro_halo * $dbu)}]
    }
}
set band_east [$core xMax]
set band_y [expr {($band_bottom + $band_top) / 2}]
set pad_x [[$clock_pad getBBox] xCenter]
puts [format "centre band: y %.1f to %.1f um, x %.1f to %.1f um, trunk at y %.1f um" \
    [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] \
    [expr {$band_west / double($dbu)}] [expr {$band_east / double($dbu)}] [expr {$band_y / double($dbu)}]]

# CLOCK GATES AT THEIR LOADS
# Each gate on the pad's net goes to the centre of the clock pins that it drives.
set gates {}
foreach iterm $root_loads {
    set inst [$iterm getInst]
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set points {}
    foreach load [[[output_iterm $inst] getNet] getITerms] {
        if {![$load isOutputSignal]} {
            lappend points [pin_point $load]
        }
    }
    if {![llength $points]} {
        continue
    }
    set x [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points]}]
    set y [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points]}]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    lappend gates $inst
}
puts "clock gates on the pad's net placed at their loads: [llength $gates]"

# TRUNK
# A riser goes from the pad up the column between the southern SRAMs to the centre band, and a
# chain runs from there to each end of the band.
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set flop_tap_cell sg13g2_buf_4
set pitch [expr {$trunk_pitch * $dbu}]
set riser_bottom [expr {[$core yMin] + 5 * $dbu}]
set nodes {}
set riser_steps [expr {max(1, int(ceil(double($band_y - $riser_bottom) / $pitch)))}]
for {set step 0} {$step <= $riser_steps} {incr step} {
    lappend nodes [list riser$step $pad_x [expr {$riser_bottom + ($band_y - $riser_bottom) * $step / $riser_steps}] \
        [expr {$step ? "riser[expr {$step - 1}]" : ""}]]
}
set centre riser$riser_steps
foreach {side limit direction} [list west $band_west -1 east $band_east 1] {
    set previous $centre
    set count [expr {int(abs($limit - $pad_x) / $pitch)}]
    set step [expr {abs($limit - $pad_x) / ($count + 0.5)}]
    for {set index 1} {$index <= $count} {incr index} {
        lappend nodes [list $side$index [expr {$pad_x + $direction * $step * $index}] $band_y $previous]
        set previous $side$index
    }
}

set trunk [dict create]
foreach node $nodes {
    lassign $node name x y parent
    set inst [new_buffer clock_trunk_$name $trunk_cell $x $y]
    if {$parent eq ""} {
        [$inst findITerm A] connect $root_net
    } else {
        [$inst findITerm A] connect [[output_iterm [dict get $trunk $parent]] getNet]
    }
    dict set trunk $name $inst
}

# TAPS
# A riser node has one tap beside it. A node in the band has four, a quarter pitch to the west
# and east along the trunk and near the band's north and south edges, below and above the lane
# channels. Every load of the pad's net moves to the nearest tap, where the tree builder takes
# it on.
set taps {}
set quarter [expr {$pitch / 4}]
set edge_offset [expr {$macro_halo * $dbu}]
foreach node $nodes {
    lassign $node name x y
    if {[string match riser* $name] && $name ne $centre} {
        lappend taps [list $name $name $x $y]
        continue
    }
    lappend taps [list ${name}_west $name [expr {$x - $quarter}] $y] [list ${name}_east $name [expr {$x + $quarter}] $y] \
        [list ${name}_north $name $x [expr {$band_top - $edge_offset}]] [list ${name}_south $name $x [expr {$band_bottom + $edge_offset}]]
}
set tap_loads [dict create]
foreach iterm $root_loads {
    lassign [pin_point $iterm] x y
    set best {}
    set distance {}
    foreach tap $taps {
        lassign $tap name node tap_x tap_y
        set length [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance eq "" || $length < $distance} {
            set distance $length
            set best $name
        }
    }
    dict lappend tap_loads $best $iterm
}
# The free flip-flops of a tap get a tap of their own, so that the delay that they wait for the
# gated branches is added once for the tap and not at every cluster.
set tap_nets {}
foreach tap $taps {
    lassign $tap name node x y
    if {![dict exists $tap_loads $name]} {
        continue
    }
    set groups [dict create]
    foreach iterm [dict get $tap_loads $name] {
        set master [[$iterm getInst] getMaster]
        set group [expr {[regexp {^sg13g2_(slgcp|mux2)} [$master getName]] || [$master isBlock] ? "" : "_flops"}]
        dict lappend groups $group $iterm
    }
    set trunk_net [[output_iterm [dict get $trunk $node]] getNet]
    dict for {group loads} $groups {
        set buffer [new_buffer clock_tap_$name$group [expr {$group eq "" ? $tap_cell : $flop_tap_cell}] $x $y]
        [$buffer findITerm A] connect $trunk_net
        set tap_net [[output_iterm $buffer] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend tap_nets $tap_net
        puts [format "tap %-18s at %7.1f %7.1f um: %3d loads" $name$group [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [llength $loads]]
    }
}

# TRUNK WIRING
# The trunk nets carry the clock at full rate across the die, so they are wide and widely spaced.
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
assign_ndr -ndr clock_trunk -net [$root_net getName]
dict for {name inst} $trunk {
    assign_ndr -ndr clock_trunk -net [[[output_iterm $inst] getNet] getName]
}

global_connect
detailed_placement
dict for {name inst} $trunk {
    $inst setPlacementStatus FIRM
}

# NETS FOR THE TREE BUILDER
# The nets behind the taps, the clock gates and the shift-mode clock muxes, and the pads' nets of
# the other clocks. The trunk is left out, so that it is not buffered again.
set tree_nets [dict create]
set queue $tap_nets
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "clk"} {
        continue
    }
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            lappend queue [[output_iterm $inst] getNet]
        }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $tree_nets [$net getName]]} {
        continue
    }
    dict set tree_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^sg13g2_(slgcp|mux2)} [[$inst getMaster] getName]]} {
            set output [output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
set clock_tree_nets [dict keys $tree_nets]
set tap_net_names [lmap net $tap_nets { $net getName }]
puts "clock trunk: [dict size $trunk] buffers, [llength $tap_nets] taps, [llength $clock_tree_nets] nets for the tree builder"
