set block [ord::get_db_block]
set sram_delay [dict get $sram_clock_delay slow]

proc clock_output {inst} {
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Latest arrival under a net, SRAM pins counted with their internal delay, and the nets below it.
proc latest_under {net} {
    set latest {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set key [$iterm getId]
        if {[dict exists $::sink_arrival $key]} {
            set time [dict get $::sink_arrival $key]
            dict set ::reached $key 1
        } else {
            set child [clock_output [$iterm getInst]]
            if {$child eq "NULL"} {
                continue
            }
            set time [latest_under $child]
            set through_gate [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]
            dict lappend ::children [$net getId] [list $child $through_gate]
            if {$through_gate || [dict exists $::holds_gate [$child getId]]} {
                dict set ::holds_gate [$net getId] 1
            }
        }
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
        }
    }
    dict set ::latest [$net getId] $latest
    return $latest
}

proc measure_sinks {} {
    estimate_parasitics -placement
    set ::sink_arrival [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock] && "clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
            dict set ::sink_arrival [[sta::sta_to_db_pin $pin] getId] [get_property $pin arrival_max_rise]
        }
    }
    foreach pin [get_pins -hierarchical */A_CLK] {
        dict set ::sink_arrival [[sta::sta_to_db_pin $pin] getId] [expr {[get_property $pin arrival_max_rise] + $::sram_delay}]
    }
    set ::children [dict create]
    set ::latest [dict create]
    set ::reached [dict create]
    set ::holds_gate [dict create]
    set times {}
    foreach name $::tap_net_names {
        set time [latest_under [$::block findNet $name]]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set ::target [tcl::mathfunc::max {*}$times]
}

# A cell behind the driver of a net, at the centre of the loads that it takes over: the given
# pins, or else all of the net's loads.
proc add_delay {net master {pins {}}} {
    set loads {}
    set x 0
    set y 0
    foreach iterm [expr {[llength $pins] ? $pins : [$net getITerms]}] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
            lassign [$iterm getAvgXY] found load_x load_y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] load_x load_y
            }
            incr x $load_x
            incr y $load_y
        }
    }
    # A balancing buffer with several loads spread over a branch takes a strength for them: one
    # buf_2 with seven leaf buffers left a 0.645 ns edge at the slow corner on the routed
    # layout, over the clock limit of 0.6 ns.
    if {$master eq $::balance_cell && [llength $loads] > 4} {
        set master sg13g2_buf_8
    } elseif {$master eq $::balance_cell && [llength $loads] > 2} {
        set master sg13g2_buf_4
    }
    set name clock_balance_[incr ::balance_count]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set behind [odb::dbNet_create $::block $name]
    $behind setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $behind
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $behind
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# BALANCE BEHIND THE TAPS
# The tree builder balances each listed net on its own. Each round, a branch behind a clock gate
# or a branch with no gate at all, that ends early gets delay on its highest net whose sinks are
# all early. Where a branch ahead of the gates holds a gate, only its early flip-flops get delay
# of their own, and the rest goes behind the gates. A long wait takes a delay cell with a buffer
# behind it, which draws far less than a chain of buffers and keeps the slew at the sinks. A
# delay that makes its branch later than the latest sink is taken out again, and that net then
# gets the next smaller delay, or none once a single buffer was too much. The nets below it can
# still take theirs.
set added 0
set balance_count 0
set blocked [dict create]
set smaller [dict create]
for {set round 1} {$round <= $balance_rounds} {incr round} {
    measure_sinks
    if {$round == 1} {
        set reference $target
        set limit [expr {$target + $balance_tolerance}]
    }
    set early {}
    set queue [lmap name $tap_net_names { list [$block findNet $name] 0 }]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net gated
        set time [dict get $latest [$net getId]]
        if {$time eq ""} {
            continue
        }
        set name [$net getName]
        set movable [expr {$gated || ![dict exists $holds_gate [$net getId]]}]
        if {$movable && ![dict exists $blocked $name] && $reference - $time >= $balance_step} {
            lappend early [list $net $name [expr {$reference - $time}] {}]
            continue
        }
        if {[dict exists $children [$net getId]]} {
            foreach child [dict get $children [$net getId]] {
                lassign $child child_net through_gate
                lappend queue [list $child_net [expr {$gated || $through_gate}]]
            }
        }
        # The earliest sinks beside later branches get a delay of their own, together with those
        # that are at most a step later.
        set pins {}
        foreach iterm [$net getITerms] {
            set key [$iterm getId]
            if {![$iterm isOutputSignal] && [dict exists $sink_arrival $key]} {
                lappend pins [list $iterm [dict get $sink_arrival $key]]
            }
        }
        set pins [lsort -real -index 1 $pins]
        set first [lindex $pins 0 1]
        if {![llength $pins] || [dict exists $blocked "$name pins"] || $reference - $first < $balance_step} {
            continue
        }
        set group {}
        set latest_pin $first
        foreach item $pins {
            lassign $item iterm arrival
            if {$arrival <= $first + $balance_step && $reference - $arrival >= $balance_step} {
                lappend group $iterm
                set latest_pin $arrival
            }
        }
        lappend early [list $net "$name pins" [expr {$reference - $latest_pin}] $group]
    }
    puts [format "balance round %d: latest sink %.3f ns, %d branches early by %.2f ns or more" \
        $round $target [llength $early] $balance_step]
    if {![llength $early]} {
        break
    }

    set inserted {}
    foreach item $early {
        lassign $item net key wait pins
        set cells {}
        set behind $net
        set skip [expr {[dict exists $smaller $key] ? [dict get $smaller $key] : 0}]
        foreach {threshold delay_cell} [lrange $balance_delay_cells [expr {2 * $skip}] end] {
            if {$wait >= $threshold} {
                lappend cells [add_delay $behind $delay_cell $pins]
                set behind [driven_net [lindex $cells end]]
                set pins {}
                break
            }
        }
        lappend cells [add_delay $behind $balance_cell $pins]
        lappend inserted [list $net $key [driven_net [lindex $cells 0]] $cells]
    }

    measure_sinks
    set removed 0
    foreach item $inserted {
        lassign $item net key first cells
        set output [driven_net [lindex $cells end]]
        set time [latest_under $first]
        if {$time eq "" || $time <= $limit} {
            incr added [llength $cells]
            continue
        }
        set skip [expr {[dict exists $smaller $key] ? [dict get $smaller $key] : 0}]
        if {[llength $cells] == 1} {
            dict set blocked $key 1
        } else {
            set index [lsearch [dict values [lrange $balance_delay_cells [expr {2 * $skip}] end]] [[[lindex $cells 0] getMaster] getName]]
            dict set smaller $key [expr {$skip + $index + 1}]
        }
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        foreach inst $cells {
            set inner [driven_net $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $inner
        }
        incr removed
    }
    puts "balance round $round: [expr {[llength $inserted] - $removed}] delays kept, $removed taken out"
}
measure_sinks
puts [format "balance cells: %d, latest sink %.3f ns, %d of %d sinks reached from the taps" $added $target \
    [dict size $reached] [dict size $sink_arrival]]
set unreached 0
dict for {key time} $sink_arrival {
    if {![dict exists $reached $key] && [incr unreached] <= 10} {
        set iterm [odb::dbITerm_getITerm $block $key]
        puts [format "not reached: %s/%s at %.3f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $time]
    }
}
detailed_placement
estimate_parasitics -placement
