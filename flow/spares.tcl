source flow/settings.tcl
source flow/common.tcl

open_stage detail_place

# WIRES
set_routing_layers -signal $signal_layers
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layers $clock_rc_layers

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# ROWS
# The spans of the rows at each height, with their orientation
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
}
set row_bottoms [lsort -integer [dict keys $rows]]

proc row_orient {bottom left right} {
    if {![dict exists $::rows $bottom]} {
        return ""
    }
    foreach span [dict get $::rows $bottom] {
        lassign $span x0 x1 orient
        if {$x0 <= $left && $right <= $x1} {
            return $orient
        }
    }
    return ""
}

# KEEP-OUTS
set reach [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc kept_out {left bottom right top} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
            return 1
        }
    }
    return 0
}

# CLUSTER RECIPE
set cluster {}
set low_loads 0
set high_loads 0
foreach recipe $spare_rows {
    set cells {}
    foreach {name kind count} $recipe {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare master $name is not in the library"
        }
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list $master $kind$n]
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getName] in $spare_high_pins} {
                incr high_loads $count
            } else {
                incr low_loads $count
            }
        }
    }
    lappend cluster $cells
}
set tie_cells {}
foreach {name kind loads} [list sg13g2_tielo tielo $low_loads sg13g2_tiehi tiehi $high_loads] {
    for {set n 0} {$n * $spare_tie_fanout < $loads} {incr n} {
        lappend tie_cells [list [$db findMaster $name] $kind$n]
    }
}
lset cluster 0 [linsert [lindex $cluster 0] 1 {*}$tie_cells]

set cluster_width 0
foreach cells $cluster {
    set width 0
    foreach cell $cells {
        incr width [[lindex $cell 0] getWidth]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $cluster] * $row_height}]

# GRID
set pitch_x [ord::microns_to_dbu $spare_pitch_x]
set pitch_y [ord::microns_to_dbu $spare_pitch_y]
set columns [expr {([$core dx] - [ord::microns_to_dbu $spare_origin_x] - $cluster_width) / $pitch_x + 1}]
set grid_rows [expr {([$core dy] - [ord::microns_to_dbu $spare_origin_y] - $cluster_height) / $pitch_y + 1}]
set spares {}
set skipped 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set left [expr {[$core xMin] + $site_width * round(($spare_origin_x + $column * $spare_pitch_x) * \
            [$block getDbUnitsPerMicron] / $site_width)}]
        set target [expr {[$core yMin] + [ord::microns_to_dbu $spare_origin_y] + $row * $pitch_y}]
        set bottom [lindex $row_bottoms 0]
        foreach candidate $row_bottoms {
            if {abs($candidate - $target) < abs($bottom - $target)} {
                set bottom $candidate
            }
        }
        set right [expr {$left + $cluster_width}]
        set free [expr {![kept_out $left $bottom $right [expr {$bottom + $cluster_height}]]}]
        for {set level 0} {$level < [llength $cluster]} {incr level} {
            if {[row_orient [expr {$bottom + $level * $row_height}] $left $right] eq ""} {
                set free 0
            }
        }
        if {!$free} {
            incr skipped
            continue
        }

        # PLACE THE CLUSTER
        set prefix spare_${column}_$row
        set members {}
        for {set level 0} {$level < [llength $cluster]} {incr level} {
            set y [expr {$bottom + $level * $row_height}]
            set orient [row_orient $y $left $right]
            set x $left
            foreach cell [lindex $cluster $level] {
                lassign $cell master label
                set inst [odb::dbInst_create $block $master ${prefix}_$label]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr x [$master getWidth]
                dict set members $label $inst
                lappend spares $inst
            }
        }

        # TIE THE INPUTS
        set low {}
        set high {}
        dict for {label inst} $members {
            if {[string match tie* $label]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    if {[[$iterm getMTerm] getName] in $spare_high_pins} {
                        lappend high $iterm
                    } else {
                        lappend low $iterm
                    }
                }
            }
        }
        foreach {kind pin loads} [list tielo L_LO $low tiehi L_HI $high] {
            for {set n 0} {$n * $spare_tie_fanout < [llength $loads]} {incr n} {
                set net [odb::dbNet_create $block ${prefix}_${kind}$n]
                [[dict get $members $kind$n] findITerm $pin] connect $net
                foreach iterm [lrange $loads [expr {$n * $spare_tie_fanout}] [expr {($n + 1) * $spare_tie_fanout - 1}]] {
                    $iterm connect $net
                }
                $net setDoNotTouch 1
            }
        }

        # A dont_touch flop stops the tree builder, so the spare flops stay free and are held by
        # their fixed places and tied clocks alone.
        dict for {label inst} $members {
            if {![string match flop* $label]} {
                $inst setDoNotTouch 1
            }
        }
    }
}
global_connect
puts [format "spare grid: %d columns by %d rows, %d points used, %d left empty" $columns $grid_rows \
    [expr {$columns * $grid_rows - $skipped}] $skipped]

# LEGALIZATION
# The function's cells make room around the fixed clusters.
detailed_placement
check_placement -verbose

# COUNT
set kinds {}
foreach inst $spares {
    dict incr kinds [[$inst getMaster] getName]
}
dict for {master count} $kinds {
    puts [format "spare %-18s %4d" $master $count]
}
puts "spare cells: [llength $spares]"
set list [open $::env(FLOW_BUILD)/spares/spares.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    lassign [$inst getLocation] x y
    puts $list [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
}
close $list

# TIMING
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_design_area

save_stage spares
