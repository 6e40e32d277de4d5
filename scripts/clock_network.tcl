source flow/settings.tcl
source flow/corners.tcl

# Typical corner, with placement estimates, so that every stage from the clock tree on is
# measured the same way.
foreach file [dict get $corner_liberty typical] {
    read_liberty $file
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_wires
estimate_parasitics -placement
set block [ord::get_db_block]

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Rectilinear spanning tree over the net's pins, in microns.
proc net_length {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend points [list $x $y]
    }
    if {[llength $points] < 2} {
        return 0.0
    }
    set distance [lrepeat [llength $points] Inf]
    lset distance 0 0
    set done [lrepeat [llength $points] 0]
    set total 0
    for {set step 0} {$step < [llength $points]} {incr step} {
        set best -1
        for {set index 0} {$index < [llength $points]} {incr index} {
            if {![lindex $done $index] && ($best < 0 || [lindex $distance $index] < [lindex $distance $best])} {
                set best $index
            }
        }
        lset done $best 1
        set total [expr {$total + [lindex $distance $best]}]
        lassign [lindex $points $best] best_x best_y
        for {set index 0} {$index < [llength $points]} {incr index} {
            if {[lindex $done $index]} {
                continue
            }
            lassign [lindex $points $index] x y
            set length [expr {abs($x - $best_x) + abs($y - $best_y)}]
            if {$length < [lindex $distance $index]} {
                lset distance $index $length
            }
        }
    }
    expr {$total / double([ord::microns_to_dbu 1])}
}

# WALK FROM THE PAD
# A net is ahead of the gates while only buffers, inverters and delay cells lie between it and
# the pad. The branches behind the shift-mode clock muxes carry the serial clocks in function and
# are counted apart.
set clock_pad NULL
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set clock_pad [$iterm getInst]
    }
}
if {$clock_pad eq "NULL"} {
    fail "no input pad on the clk port"
}
set cells [dict create ahead {} behind {} shift {}]
set gates {}
set wire [dict create ahead 0.0 behind 0.0 shift 0.0]
set depth [dict create ahead 0 behind 0 shift 0]
set sinks [dict create ahead 0 behind 0 shift 0]
set sram_pins 0
set visited [dict create]
set queue [list [list [output_net $clock_pad] ahead 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net kind level
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
        continue
    }
    dict set visited [$net getId] 1
    dict set wire $kind [expr {[dict get $wire $kind] + [net_length $net]}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            dict lappend cells $kind $inst
            lappend queue [list [output_net $inst] $kind [expr {$level + 1}]]
        } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
            lappend gates $inst
            if {$kind eq "ahead"} {
                dict set depth ahead [expr {max([dict get $depth ahead], $level)}]
            }
            lappend queue [list [output_net $inst] [expr {$kind eq "ahead" ? "behind" : $kind}] [expr {$level + 1}]]
        } elseif {[string match sg13g2_mux2* $master]} {
            lappend queue [list [output_net $inst] shift [expr {$level + 1}]]
        } else {
            if {$pin eq "A_CLK"} {
                incr sram_pins
            }
            dict incr sinks $kind
            dict set depth $kind [expr {max([dict get $depth $kind], $level)}]
        }
    }
}
if {$sram_pins != 8 || ![llength $gates]} {
    fail "the walk from the pad reached $sram_pins SRAM clock pins and [llength $gates] clock gates"
}

# POWER AHEAD OF THE GATES
# Only the clocks switch, and every gate's output is held still, as in a held reset with the
# gates closed. The cells ahead of the gates carry the switching of the nets that they drive,
# wires and the gates' and free flip-flops' clock pins included.
set_power_activity -global -activity 0
set_power_activity -input -activity 0
set_power_activity -pins [get_pins -of_objects [get_cells -hierarchical *] -filter "lib_pin_name == GCLK"] -activity 0
proc power_of {insts file} {
    report_power -instances [lmap inst $insts { get_cells [$inst getName] }] -digits 6 > $file
    set total 0.0
    set count 0
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S+\s*$} $line -> internal switching leakage power]} {
            set total [expr {$total + $power}]
            incr count
        }
    }
    close $report
    if {$count != [llength $insts]} {
        fail "the power report lists $count of [llength $insts] cells in $file"
    }
    return [expr {$total * 1e3}]
}
set folder [file dirname $::env(CHECK_DB)]
set ahead_power [power_of [dict get $cells ahead] $folder/clock_power_ahead.rpt]
set gate_power [power_of $gates $folder/clock_power_gates.rpt]
set pad_power [power_of [list $clock_pad] $folder/clock_power_pad.rpt]

# REPORT
proc kinds_of {insts} {
    set kinds [dict create]
    foreach inst $insts {
        dict incr kinds [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
    }
    join [lmap kind [lsort [dict keys $kinds]] { format "%s %d" $kind [dict get $kinds $kind] }] ", "
}
puts "clock network of clk in $::env(CHECK_DB)"
puts [format "%-28s %10s %10s %10s" "" "ahead" "behind" "shift"]
puts [format "%-28s %10d %10d %10d" "buffers and delay cells" \
    [llength [dict get $cells ahead]] [llength [dict get $cells behind]] [llength [dict get $cells shift]]]
puts [format "%-28s %10.1f %10.1f %10.1f" "wire, mm (spanning tree)" \
    [expr {[dict get $wire ahead] / 1e3}] [expr {[dict get $wire behind] / 1e3}] [expr {[dict get $wire shift] / 1e3}]]
puts [format "%-28s %10d %10d %10d" "levels from the pad" [dict get $depth ahead] [dict get $depth behind] [dict get $depth shift]]
puts [format "%-28s %10d %10d %10d" "sinks" [dict get $sinks ahead] [dict get $sinks behind] [dict get $sinks shift]]
puts "clock gates: [llength $gates]"
puts "cells ahead of the gates: [kinds_of [dict get $cells ahead]]"
puts [format "power ahead of the gates, typical corner: %.3f mW in the cells and their nets, %.3f mW in the clock gates, %.3f mW in the pad" \
    $ahead_power $gate_power $pad_power]
