source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set stage $::env(REPORT_STAGE)
open_corners $stage [expr {$stage eq "detail_place" ? "ideal" : "propagated"}]
set_wires
if {$stage eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]
puts $report "stage $stage"

# WORST SLEWS
# The board side of the pads is judged by the port budgets and left out here.
proc board_side {name} {
    expr {[string match IO_BOND_* $name] || [regexp {^u_pad_[^/]+/u_cell/pad$} $name]}
}
set worst [dict create data {0 none} clock {0 none}]
set over [dict create data 0 clock 0]
set limits [dict create data 1.0 clock 0.6]
foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {[board_side $name]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
        continue
    }
    set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $name]
    }
    if {$slew > [dict get $limits $kind]} {
        dict incr over $kind
    }
}
foreach kind {data clock} {
    lassign [dict get $worst $kind] slew name
    puts $report [format "worst %-5s slew %6.3f ns at %s, %d pins over %.1f ns" $kind $slew $name \
        [dict get $over $kind] [dict get $limits $kind]]
}

# WEAK DRIVERS ON LONG NETS
# Half-perimeter of each net's pins against the drive strength in the name of its driver.
set drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver NULL
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || [llength $xs] < 2} {
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_\w+_(\d+)$} $master -> strength]} {
        continue
    }
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    lappend drivers [list [expr {$length / $strength}] $length $master [$net getName] [llength $xs]]
}
puts $report "weakest drivers on long nets (um per unit of strength, um, driver, net, pins):"
foreach entry [lrange [lsort -real -decreasing -index 0 $drivers] 0 4] {
    lassign $entry ratio length master net pins
    set slew [get_property [lindex [get_pins -of_objects [get_nets $net] -filter "direction == input"] 0] slew_max]
    puts $report [format "  %7.0f %7.0f  %-16s %-40s %3d  load slew %s" $ratio $length $master $net $pins $slew]
}

# RESET NETS
# Every buffer or inverter that repair or the reset tree put ahead of a RESET_B pin, and the
# longest chain of them.
proc inserted_cell {inst} {
    set name [$inst getName]
    expr {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && ![string match _* $name] && ![string match u_* $name]}
}
set reset_pins {}
set cells {}
set depth 0
set reset_slew {0 none}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == RESET_B"]
    lappend reset_pins $pin
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $reset_slew 0]} {
        set reset_slew [list $slew [get_full_name $pin]]
    }
    set chain 0
    while 1 {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || ![inserted_cell $driver]} {
            break
        }
        dict set cells [$driver getName] 1
        incr chain
        set net [[$driver findITerm A] getNet]
    }
    set depth [expr {max($depth, $chain)}]
}
puts $report [format "reset pins %d, buffers and inverters ahead of them %d, longest chain %d" \
    [llength $reset_pins] [dict size $cells] $depth]
puts $report [format "worst RESET_B slew %.3f ns at %s" {*}$reset_slew]

# INSERTION AND SLACK
# Insertion is the arrival at RESET_B less the arrival at the clock pin of the synchronizer that
# launches the release, for paths from u_reset_ctrl.
foreach scene [lmap scene [get_scenes] { $scene name }] {
    set far {0 none}
    set named ""
    set slacks {}
    foreach delay {max min} {
        set worst_slack ""
        foreach path [find_timing_paths -path_delay $delay -to $reset_pins -scenes $scene \
                -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
            set start [get_full_name [get_property $path startpoint]]
            if {![string match *u_reset_ctrl* $start]} {
                continue
            }
            set slack [get_property $path slack]
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
            }
            if {$delay eq "max"} {
                set points [get_property $path points]
                set insertion [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set end [get_full_name [get_property $path endpoint]]
                if {$insertion > [lindex $far 0]} {
                    set far [list $insertion $end]
                }
                if {[string match {*u_xform/buffer\[13\]\[18\]*} $end]} {
                    set named [format "%.3f" $insertion]
                }
            }
        }
        lappend slacks [expr {$worst_slack eq "" ? "none" : [format %.3f $worst_slack]}]
    }
    puts $report [format "scene %-11s recovery %7s removal %7s  insertion %.3f ns at %s  (u_xform/buffer\[13\]\[18\] %s)" \
        $scene {*}$slacks {*}$far $named]
}
close $report
