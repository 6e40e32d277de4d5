source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source $::env(LAYOUT_OPTIONS)

open_corners spares ideal
set_wires

# CONSTANT NETS
# Timing-driven placement buffers some nets of tie cells into trees of buffers and inverters
# that span the die. The timer gives a constant no slew, so no repair sees them, but sign-off
# times them. Each such tree comes out, and every pin that it fed gets a tie cell of its own
# value beside it. Spare cells (spare_*) keep their tied inputs, and their buffers and inverters
# are never taken for a tree.
set block [ord::get_db_block]
set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set constant_cells {}
set constant_pins {}
proc follow_constant {net value} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
            lappend ::constant_cells $inst
            set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            follow_constant [$output getNet] [expr {$kind eq "inv" ? !$value : $value}]
        } else {
            lappend ::constant_pins [list $iterm $value]
        }
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || ![dict exists $tie_pins $master] || [set net [[$inst findITerm [dict get $tie_pins $master]] getNet]] eq "NULL"} {
        continue
    }
    set cells [llength $constant_cells]
    set pins [llength $constant_pins]
    follow_constant $net [expr {$master eq "sg13g2_tiehi"}]
    if {[llength $constant_cells] == $cells} {
        set constant_pins [lrange $constant_pins 0 [expr {$pins - 1}]]
    }
}

set count 0
foreach item $constant_pins {
    lassign $item iterm value
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] constant_tie_$count]
    set net [odb::dbNet_create $block constant_$count]
    [$tie findITerm [dict get $tie_pins $master]] connect $net
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
        set x $pin_x
        set y $pin_y
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr count
}

# The trees and the tie cells that fed them now drive nothing.
set cells [lsort -unique $constant_cells]
set outputs [lmap inst $cells { [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet }]
foreach inst $cells {
    odb::dbInst_destroy $inst
}
foreach net $outputs {
    odb::dbNet_destroy $net
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $tie_pins $master] && ![string match spare_* [$inst getName]]} {
        set net [[$inst findITerm [dict get $tie_pins $master]] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
puts "constant trees: [llength $cells] cells taken out, $count pins given tie cells"
global_connect
detailed_placement
estimate_parasitics -placement

# CLOCK TRUNK
source flow/clock_trunk.tcl

# CLOCK TREE
# The tree builder builds the nets behind the taps, the clock gates and the shift-mode clock
# muxes, and the small trees of the serial clocks from their pads.
set flop_tap_nets [lsearch -all -inline $clock_tree_nets clock_tap_*_flops]
set other_nets [lsearch -all -inline -not $clock_tree_nets clock_tap_*_flops]
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $gate_tree_cells -clk_nets $other_nets \
    {*}$clock_tree_options
# The free flip-flops wait for the gated branches in any case, and their clock never stops, so
# their trees take weak buffers.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $free_flop_tree_cells -clk_nets $flop_tap_nets \
    {*}$clock_tree_options
report_cts -out_file $::env(FLOW_BUILD)/cts/tree.rpt

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
source flow/clock_balance.tcl

# CLOCK FANOUT
# The builder leaves a net of ten loads or fewer as it is, and balancing can put nine pins
# behind one buffer, while the library allows eight. Such a net's driver gets a twin on the
# same input, which takes the eastern half of the loads, so that no sink gains a level.
proc split_clock_net {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        }
    }
    if {$driver eq "" || [llength $loads] <= $::clock_cluster_size} {
        return 0
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        return 0
    }
    set block [ord::get_db_block]
    set twin [odb::dbInst_create $block $master [$inst getName]_twin]
    set twin_net [odb::dbNet_create $block [$inst getName]_twin_net]
    $twin_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    set moved [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
    set x 0
    set y 0
    foreach load $moved {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $twin_net
        incr x $load_x
        incr y $load_y
    }
    $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    return 1
}

# A twin adds a load to its driver's net, so the nets are walked again until none is split.
set split 0
for {set pass 0} {$pass < 4} {incr pass} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            incr count [split_clock_net $net]
        }
    }
    incr split $count
    if {$count == 0} {
        break
    }
}
puts "clock nets split for fanout: $split"
estimate_parasitics -placement
report_tns
report_scenes
source flow/repair_slew.tcl

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 5 -format full_clock
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_scenes
report_design_area

save_stage cts
