# SETTINGS
# A leaf buffer drives at most the library's fanout of 8. Buffers are sized so that each drives
# about 25 fF per unit of strength, which keeps their edges near 0.2 ns at the slow corner and
# leaves room for the long wires between groups. Recovery at the flops grows by about 0.35 ns
# per ns of slew on RESET_B.
set reset_fanout 8
set reset_load_per_strength 25.0
set reset_wire_cap 0.173
set reset_strengths {1 2 4 8 16}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers and inverters that repair put in, as against the cells of the netlist.
proc is_repair_cell {inst} {
    set name [$inst getName]
    expr {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && ![string match _* $name] && ![string match u_* $name]}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Every load on a net and behind the repair cells that hang on it, with the number of
# inverters passed.
proc collect_loads {net parity} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repair_cell $inst]} {
            lappend ::repair_cells $inst
            set inverts [string match sg13g2_inv_* [[$inst getMaster] getName]]
            set next [[output_of $inst] getNet]
            if {$next ne "NULL"} {
                lappend loads {*}[collect_loads $next [expr {($parity + $inverts) % 2}]]
            }
        } else {
            lappend loads [list $iterm $parity]
        }
    }
    return $loads
}

# The synchronizers of u_reset_ctrl within three cells of the netlist ahead of a driver name its
# tree.
proc synchronizers_before {inst depth} {
    set found {}
    if {[regexp {u_reset_ctrl/u_(\w+)_sync/u_bypass$} [string map {\\ {}} [$inst getName]] -> sync]} {
        return [list $sync]
    }
    if {$depth == 0 || [[$inst getMaster] isSequential]} {
        return {}
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        lappend found {*}[synchronizers_before $source [expr {[is_repair_cell $source] ? $depth : $depth - 1}]]
    }
    return [lsort -unique $found]
}

proc tree_name {syncs} {
    set names [lsort -unique [lmap sync $syncs { regsub {_soft$} $sync {} }]]
    if {[llength $names] > 1} {
        set names [lsearch -all -inline -not -exact $names regs]
    }
    set name [join $names _]
    # A second tree of the same reset takes a letter, since digits name the nodes.
    if {[dict exists $::tree_names $name]} {
        dict incr ::tree_names $name
        append name _[string index abcdefgh [expr {[dict get $::tree_names $name] - 1}]]
    } else {
        dict set ::tree_names $name 1
    }
    return $name
}

# Splits items {pin x y cap} into count parts of nearly equal size, each time at the share of
# the longer side of their box.
proc split_parts {items count} {
    if {$count < 2} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set first [expr {$count / 2}]
    set size [expr {round(double([llength $items]) * $first / $count)}]
    concat [split_parts [lrange $sorted 0 $size-1] $first] \
        [split_parts [lrange $sorted $size end] [expr {$count - $first}]]
}

# The smallest buffer for a load in fF.
proc buffer_for {load} {
    foreach strength $::reset_strengths {
        if {$load <= $strength * $::reset_load_per_strength} {
            return sg13g2_buf_$strength
        }
    }
    return sg13g2_buf_[lindex $::reset_strengths end]
}

# Input capacitance of a library pin in fF.
proc pin_load {master pin} {
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL" || $cell eq "" || [set port [$cell find_liberty_port $pin]] eq "NULL" || $port eq ""} {
        return 0.0
    }
    expr {[$port capacitance NULL max] * 1e15}
}

# Places a buffer on the load nearest the centre of its loads, which stands in a row, and joins
# the loads to its output. Its net is kept from repair, which would otherwise cut it into a
# chain of repeaters against crosstalk that no limit asks for.
proc place_buffer {name loads} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set best {}
    foreach load $loads {
        set distance [expr {abs([lindex $load 1] - $cx) + abs([lindex $load 2] - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $load 1] [lindex $load 2]]
        }
    }
    lassign $best -> x y
    set master [buffer_for [group_load $loads $x $y]]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm X] connect $net
    foreach load $loads {
        [lindex $load 0] connect $net
    }
    $net setDoNotTouch 1
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::tree_buffers $inst
    list [$inst findITerm A] $x $y [pin_load $master A]
}

# Pin capacitance and the star length from (x, y) to each load, in fF. The star is longer than
# the routed tree, which errs on the strong side.
proc group_load {loads x y} {
    set wire 0
    set pins 0.0
    foreach load $loads {
        set wire [expr {$wire + abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
        set pins [expr {$pins + [lindex $load 3]}]
    }
    expr {$pins + double($wire) / $::dbu * $::reset_wire_cap}
}

# A node splits its loads into as few parts as the levels below it can carry, at most eight, and
# each part gets a node of its own until a part fits one buffer. The parts of a node lie inside
# its box, so no branch turns back across the die.
proc build_node {name loads} {
    if {[llength $loads] <= $::reset_fanout} {
        return [place_buffer $name $loads]
    }
    set reach $::reset_fanout
    while {$reach * $::reset_fanout < [llength $loads]} {
        set reach [expr {$reach * $::reset_fanout}]
    }
    set children {}
    set index 0
    foreach part [split_parts $loads [expr {([llength $loads] + $reach - 1) / $reach}]] {
        lappend children [build_node ${name}_$index $part]
        incr index
    }
    place_buffer $name $children
}

proc build_tree {name driver loads} {
    set net [$driver getNet]
    if {[llength $loads] <= $::reset_fanout} {
        foreach load $loads {
            [lindex $load 0] connect $net
        }
        return 0
    }

    # The top buffer stands beside the driver and carries the trunk to the first node.
    lassign [pin_place $driver] x y
    set node [build_node reset_$name $loads]
    set master [buffer_for [group_load [list $node] $x $y]]
    set top [odb::dbInst_create $::block [[ord::get_db] findMaster $master] reset_${name}_top]
    set top_net [odb::dbNet_create $::block reset_${name}_top]
    [$top findITerm A] connect $net
    [$top findITerm X] connect $top_net
    [lindex $node 0] connect $top_net
    $top_net setDoNotTouch 1
    $top setLocation $x $y
    $top setPlacementStatus PLACED
    lappend ::tree_buffers $top
    expr {int(ceil(log([llength $loads]) / log($::reset_fanout)))}
}

# RESET ROOTS
# A root is the first cell of the netlist ahead of a RESET_B or SET_B pin, through repair cells,
# that takes its input from a synchronizer of u_reset_ctrl.
set roots {}
foreach inst [$block getInsts] {
    foreach name {RESET_B SET_B} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        while {[set driver [driver_of $net]] ne "NULL" && [is_repair_cell [$driver getInst]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver ne "NULL"} {
            dict set roots [$net getName] $driver
        }
    }
}

set tree_names {}
set trees {}
dict for {name driver} $roots {
    set syncs [synchronizers_before [$driver getInst] 3]
    if {[llength $syncs]} {
        lappend trees [list [tree_name $syncs] $driver]
    }
}
if {![llength $trees]} {
    error "no reset net from u_reset_ctrl was found ahead of a RESET_B pin"
}

# REBUILD
# Buffers are named after their node, one digit for each level below the first. The inverter
# pairs that repair left are dropped with the buffers, and loads behind an odd number of them
# hang on one inverter beside the root, so that every load keeps its polarity.
set tree_buffers {}
set removed 0
foreach tree $trees {
    lassign $tree name driver
    set repair_cells {}
    set loads [collect_loads [$driver getNet] 0]
    set repair_cells [lsort -unique $repair_cells]
    set direct {}
    set inverted {}
    foreach load $loads {
        lassign $load iterm parity
        lassign [pin_place $iterm] x y
        $iterm disconnect
        set entry [list $iterm $x $y [pin_load [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]]
        if {$parity} {
            lappend inverted $entry
        } else {
            lappend direct $entry
        }
    }
    foreach inst $repair_cells {
        set net [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    incr removed [llength $repair_cells]

    set levels 0
    if {[llength $direct]} {
        set levels [build_tree $name $driver $direct]
    }
    if {[llength $inverted]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] reset_${name}_invert]
        set net [odb::dbNet_create $block reset_${name}_invert]
        [$inverter findITerm A] connect [$driver getNet]
        [$inverter findITerm Y] connect $net
        lassign [pin_place $driver] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        lappend tree_buffers $inverter
        set levels [build_tree ${name}_inverted [$inverter findITerm Y] $inverted]
    }
    puts [format "reset tree %-16s root %-50s loads %4d (%d inverted)  repair cells removed %3d  levels %d" \
        $name [[$driver getInst] getName] [llength $loads] [llength $inverted] [llength $repair_cells] $levels]
}
puts "reset trees: [llength $trees], repair cells removed $removed, tree cells [llength $tree_buffers]"
