# Levels, buffers and fanout of the clk tree from its pad, and the drivers of the SRAM clock pins

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(TREE_DEF)

set block [ord::get_db_block]
set pad [$block findInst {u_pad_clk\/u_cell}]
if {$pad eq "NULL"} {
    puts "FAIL no clock pad u_pad_clk/u_cell"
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

proc is_tree_cell {master} {
    regexp {^sg13g2_(buf|inv|mux2|slgcp|dlygate)} $master
}

# WALK
# Each buffer, delay cell, inverter, clock mux and clock gate gets its level below the pad; a flip-flop or
# SRAM pin ends a branch.
set levels [dict create]
set sinks_at [dict create]
set gates_at [dict create]
set sram_paths {}
set queue [list [list [output_net $pad] 0 {}]]
set visited [dict create]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level path
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_tree_cell $master] && $pin in {A A0 A1 CLK}} {
            set next [expr {$level + 1}]
            dict lappend levels $next $master
            if {[string match sg13g2_slgcp* $master]} {
                dict incr gates_at $next
            }
            lappend queue [list [output_net $inst] $next [concat $path [list $master]]]
        } elseif {$pin eq "A_CLK"} {
            lappend sram_paths [list [$inst getName] $level $path]
        } else {
            dict incr sinks_at $level
        }
    }
    dict lappend fanouts $level $loads
}

# REPORT
puts "level  cells  gates  kinds                                      sinks  fanout (mean)"
foreach level [lsort -integer [dict keys $levels]] {
    set kinds [dict create]
    foreach master [dict get $levels $level] {
        dict incr kinds [regsub {^sg13g2_} $master {}]
    }
    set text [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]
    set gates [expr {[dict exists $gates_at $level] ? [dict get $gates_at $level] : 0}]
    set sinks [expr {[dict exists $sinks_at $level] ? [dict get $sinks_at $level] : 0}]
    set loads [expr {[dict exists $fanouts $level] ? [dict get $fanouts $level] : {}}]
    set mean [expr {[llength $loads] ? double([tcl::mathop::+ {*}$loads]) / [llength $loads] : 0}]
    puts [format "%5d  %5d  %5d  %-42s %5d  %.1f" $level [llength [dict get $levels $level]] $gates $text $sinks $mean]
}
set total [tcl::mathop::+ {*}[lmap {level cells} $levels {llength $cells}]]
puts "tree cells: $total"
foreach item [lsort -index 0 $sram_paths] {
    lassign $item name level path
    puts "sram $name at level $level through [join [lmap master $path {regsub {^sg13g2_} $master {}}] { }]"
}
if {[llength $sram_paths] != 8} {
    puts "FAIL [llength $sram_paths] SRAM clock pins reached, 8 expected"
    exit 1
}
