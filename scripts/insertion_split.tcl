source flow/settings.tcl
source flow/corners.tcl

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# INSERTION FROM THE CLOCK TREE CHECK
set log_name $::env(CLOCK_TREE_LOG)
if {![file exists $log_name]} {
    fail "no clock tree check log $log_name"
}
set log [open $log_name]
set text [read $log]
close $log
if {![regexp -line {^(?:pass|FAIL)\s+insertion ([0-9.]+) ns} $text -> checked_insertion]} {
    fail "no insertion line in $log_name"
}

# DATABASE
# One corner with derates off, as in the clock tree check.
set corner $::env(CHECK_CORNER)
foreach file [dict get $corner_liberty $corner] {
    read_liberty $file
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# CLOCK PAD
set pad {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]]] {
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set pad [get_full_name [get_cells -of_objects $pin]]
    }
}
if {$pad eq ""} {
    fail "no input pad on the clk port"
}

# PARASITICS
# A routed database is extracted and scaled as the clock tree check does it. The SPEF files go
# to the output folder and not beside the database, so that the build folder of a release is
# only read.
set folder $::env(INSERTION_FOLDER)
file mkdir $folder
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $folder/[file tail [file rootname $::env(CHECK_DB)]]_clock_$corner.spef
    extract_wires $spef
    set scaled [scaled_wires $spef $corner]
    read_spef $scaled
    file delete $spef $scaled
} else {
    set_wires
    estimate_parasitics -placement
}

# LATEST SINKS
# The same sinks as the clock tree check. An SRAM pin counts at its own arrival here; its
# internal delay enters the skew alone.
set flops {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && "clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        lappend flops [list [get_property $pin arrival_max_rise] $pin]
    }
}
set macros [lmap pin [get_pins -hierarchical */A_CLK] { list [get_property $pin arrival_max_rise] $pin }]
if {![llength $flops] || [llength $macros] != 8} {
    fail "found [llength $flops] flip-flops and [llength $macros] SRAM pins on clk"
}
set flop_pin [lindex [lsort -real -index 0 $flops] end 1]
set macro_pin [lindex [lsort -real -index 0 $macros] end 1]
set macro_delay [dict get $sram_clock_delay $corner]

# SPLIT OF ONE PATH
# Each cell takes the time from its input to the next cell's input, so the wire that it drives
# is counted with it. The first part runs from the clock edge at the port to the pad's input,
# which is the board's driving cell in the constraints on the pad's input capacitance.
set parts {board pad trunk taps tree_ahead gates tree_behind balancing other}
set part_names [dict create \
    board "board drive to the pad pin" \
    pad "pad cell" \
    trunk "trunk buffers (clock_trunk_*)" \
    taps "trunk taps (clock_tap_*)" \
    tree_ahead "tree ahead of the first gate" \
    gates "clock gates" \
    tree_behind "tree behind the first gate" \
    balancing "balancing (clock_balance_*)" \
    other "other cells"]

proc split_path {sink} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] 0] rise max]
    if {$path eq "" || $path eq "NULL"} {
        fail "no clk path to [get_full_name $sink]"
    }
    set path_arrival [expr {[$path arrival] * 1e9}]
    set pins {}
    foreach pin [lreverse [$path pins]] {
        if {![get_property $pin is_hierarchical]} {
            lappend pins $pin
        }
    }
    set start [lindex $pins 0]
    if {![get_property $start is_port] || [get_full_name $start] ne "clk"} {
        fail "the path to [get_full_name $sink] starts at [get_full_name $start], not at the clk port"
    }
    if {[get_full_name [lindex $pins end]] ne [get_full_name $sink] || [llength $pins] % 2} {
        fail "the path to [get_full_name $sink] does not pair into cell inputs and outputs"
    }

    set split [dict create]
    foreach part $::parts {
        dict set split $part [list 0 0.0]
    }
    set cells {}
    set board [get_property [lindex $pins 1] arrival_max_rise]
    dict set split board [list 0 $board]
    set gate_seen 0
    set pad_seen 0
    for {set index 1} {$index < [llength $pins] - 1} {incr index 2} {
        set input [lindex $pins $index]
        set output [lindex $pins [expr {$index + 1}]]
        set next [lindex $pins [expr {$index + 2}]]
        set cell [get_cells -of_objects $input]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {$name ne [get_full_name [get_cells -of_objects $output]]} {
            fail "[get_full_name $input] and [get_full_name $output] on the path belong to different cells"
        }
        # Each step is timed on the rising edge at its input, which holds only through
        # non-inverting cells.
        set sense [get_property [get_timing_edges -from $input -to $output] sense]
        if {$sense ne "positive_unate"} {
            fail "$name ($master) is $sense on the clk path"
        }
        set delay [expr {[get_property $next arrival_max_rise] - [get_property $input arrival_max_rise]}]
        if {$name eq $::pad} {
            set part pad
            set pad_seen 1
        } elseif {[string match clock_trunk_* $name]} {
            set part trunk
        } elseif {[string match clock_tap_* $name]} {
            set part taps
        } elseif {[string match sg13g2_slgcp* $master]} {
            set part gates
            set gate_seen 1
        } elseif {[string match clock_balance_* $name]} {
            set part balancing
        } elseif {[string match clkbuf_* $name]} {
            set part [expr {$gate_seen ? "tree_behind" : "tree_ahead"}]
        } else {
            set part other
        }
        lassign [dict get $split $part] count time
        dict set split $part [list [incr count] [expr {$time + $delay}]]
        lappend cells [list $name $master $part $delay]
    }
    if {!$pad_seen} {
        fail "the path to [get_full_name $sink] does not pass the pad $::pad"
    }

    # The parts are read off each pin's latest arrival, which must be that of the path itself.
    set total [tcl::mathop::+ {*}[lmap part $::parts { lindex [dict get $split $part] 1 }]]
    if {abs($total - $path_arrival) > 0.001} {
        fail [format "the parts add up to %.4f ns, the path to %s arrives at %.4f ns" $total [get_full_name $sink] $path_arrival]
    }

    puts "path from clk to [get_full_name $sink]"
    puts [format "  %-50s %-22s %-12s %7.4f" "clk port to [get_full_name [lindex $pins 1]]" "" board $board]
    foreach item $cells {
        lassign $item name master part delay
        puts [format "  %-50s %-22s %-12s %7.4f" $name $master $part $delay]
    }
    puts [format "  %-50s %-22s %-12s %7.4f" "total" "" "" $total]
    list $split $total
}

lassign [split_path $flop_pin] flop_split flop_total
lassign [split_path $macro_pin] macro_split macro_total

# TOTAL AGAINST THE CHECK
set insertion [expr {max($flop_total, $macro_total)}]
if {abs($insertion - $checked_insertion) > 0.001} {
    fail [format "insertion %.4f ns here, %.3f ns in %s" $insertion $checked_insertion $log_name]
}

# TABLE
set lines {}
lappend lines "insertion split of clk at the $corner corner, $::env(CHECK_DB)"
lappend lines "flip-flop  [get_full_name $flop_pin]"
lappend lines "SRAM       [get_full_name $macro_pin]"
lappend lines [format "%-32s %10s %10s %10s %10s" part "flop cells" "flop ns" "SRAM cells" "SRAM ns"]
foreach part $parts {
    lassign [dict get $flop_split $part] flop_count flop_time
    lassign [dict get $macro_split $part] macro_count macro_time
    lappend lines [format "%-32s %10d %10.3f %10d %10.3f" [dict get $part_names $part] $flop_count $flop_time $macro_count $macro_time]
}
set flop_cells [tcl::mathop::+ {*}[lmap part $parts { lindex [dict get $flop_split $part] 0 }]]
set macro_cells [tcl::mathop::+ {*}[lmap part $parts { lindex [dict get $macro_split $part] 0 }]]
lappend lines [format "%-32s %10d %10.3f %10d %10.3f" "total at the clock pin" $flop_cells $flop_total $macro_cells $macro_total]
lappend lines [format "%-32s %10s %10s %10s %10.3f" "SRAM internal delay (skew only)" "" "" "" $macro_delay]
lappend lines [format "%-32s %10s %10s %10s %10.3f" "SRAM in the skew figure" "" "" "" [expr {$macro_total + $macro_delay}]]
lappend lines [format "pass  insertion %.3f ns from the parts, %.3f ns by the clock tree check" $insertion $checked_insertion]
set table [open $folder/insertion_split_$corner.txt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
