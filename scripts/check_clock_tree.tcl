source flow/settings.tcl
source flow/corners.tcl

# One session a corner, as sign-off times them. Derates are taken off, so that the figures are
# those of the tree itself.
set corner $::env(CHECK_CORNER)
foreach file [dict get $corner_liberty $corner] {
    read_liberty $file
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_timing_derate
# A routed database is extracted, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $::env(CHECK_DB)]_clock_$corner.spef
    extract_wires $spef
    read_spef [scaled_wires $spef $corner]
} else {
    set_wires
    estimate_parasitics -placement
}

set failures 0
proc check {ok message} {
    puts [format "%-4s  %s" [expr {$ok ? "pass" : "FAIL"}] $message]
    if {!$ok} {
        incr ::failures
    }
}

# SINKS OF CLK
# Flip-flops count at their clock pin, SRAMs at their pin plus their internal clock delay.
set macro_delay [dict get $sram_clock_delay $corner]
set flops {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && "clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        lappend flops [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
}
set macros {}
foreach pin [get_pins -hierarchical */A_CLK] {
    lappend macros [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
if {![llength $flops] || [llength $macros] != 8} {
    error "found [llength $flops] flip-flops and [llength $macros] SRAMs on clk"
}
set flops [lsort -real -index 0 $flops]
set sinks [concat $flops [lmap macro $macros { list [expr {[lindex $macro 0] + $macro_delay}] [lindex $macro 1] }]]
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set insertion [tcl::mathfunc::max [lindex $flops end 0] {*}[lmap macro $macros { lindex $macro 0 }]]
set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 0 }]] / [llength $flops]}]

puts "corner $corner: [llength $flops] flip-flops on clk, mean arrival [format %.3f $mean] ns"
puts [format "flip-flops from %.3f to %.3f ns" [lindex $flops 0 0] [lindex $flops end 0]]
puts [format "%-40s %8s %8s %8s" SRAM pin "+ delay" "to mean"]
foreach macro [lsort -index 1 $macros] {
    lassign $macro time name
    puts [format "%-40s %8.3f %8.3f %+8.3f" [file dirname $name] $time [expr {$time + $macro_delay}] [expr {$time + $macro_delay - $mean}]]
}
puts "earliest $earliest_pin, latest $latest_pin"
check [expr {$insertion <= $clock_insertion_limit}] [format "insertion %.3f ns at most %.2f" $insertion $clock_insertion_limit]
check [expr {$latest - $earliest <= $clock_skew_limit}] [format "skew %.3f ns at most %.2f" [expr {$latest - $earliest}] $clock_skew_limit]

# DEPTH OF THE SRAMS
# Moves the 256-word SRAM earlier, or the 512-word ones later, by a depth difference in their
# internal clock delay, and reports the largest difference that keeps the skew within the limit
# and the skew at the bound from the access times. Both are estimates and are not judged.
proc skew_with {flops macros macro_delay shift} {
    set times [lmap flop $flops { lindex $flop 0 }]
    foreach macro $macros {
        lassign $macro time name
        set deep [string match *512x* [get_property [get_cells [file dirname $name]] ref_name]]
        lappend times [expr {$time + $macro_delay + ($deep ? max($shift, 0.0) : min($shift, 0.0))}]
    }
    expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}
set bound [dict get $sram_access_difference $corner]
set tolerated {}
foreach direction {-1 1} {
    set difference 0.0
    while {$difference < $bound && [skew_with $flops $macros $macro_delay [expr {$direction * ($difference + 0.001)}]] <= $clock_skew_limit} {
        set difference [expr {$difference + 0.001}]
    }
    lappend tolerated $difference
}
set at_bound [tcl::mathfunc::max [skew_with $flops $macros $macro_delay -$bound] [skew_with $flops $macros $macro_delay $bound]]
puts [format "depth estimate: skew within %.2f ns for a depth difference up to %.3f ns of the %.2f ns\
    bound from the access times, %.3f ns at the bound" $clock_skew_limit [tcl::mathfunc::min {*}$tolerated] $bound $at_bound]

# SMALL TREES
foreach clock {codec_bclk link_bclk host_bclk spi_sck} {
    set times [lsort -real [lmap pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock] || $clock ni [lmap c [get_property $pin clocks] { get_name $c }]} continue
        get_property $pin arrival_max_rise
    }]]
    puts [format "%-10s %4d flip-flops from %.3f to %.3f ns" $clock [llength $times] [lindex $times 0] [lindex $times end]]
}

if {$failures} {
    error "$failures clock tree checks failed at the $corner corner"
}
puts "all clock tree checks passed at the $corner corner"
