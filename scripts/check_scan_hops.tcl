source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set hop_limit $::env(SCAN_HOP_LIMIT)
set length_spread 2
set failures 0

proc check {ok message} {
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SRAM OUTLINES
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [string map {\\ {}} [$inst getName]] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
check [expr {[llength $srams] == 8}] "[llength $srams] SRAMs found"

# A hop crosses an SRAM when both L-shaped routes between its two ends pass through one.
proc overlaps {a b low high} {
    if {$a == $b} {
        return [expr {$a > $low && $a < $high}]
    }
    expr {max(min($a, $b), $low) < min(max($a, $b), $high)}
}

proc blocked {x0 y0 x1 y1} {
    foreach sram $::srams {
        lassign [lrange $sram end-3 end] left bottom right top
        if {[overlaps $x0 $x1 $left $right] && [overlaps $y0 $y1 $bottom $top]} {
            return [lindex $sram 0]
        }
    }
    return ""
}

proc crossed {x0 y0 x1 y1} {
    set first [blocked $x0 $y0 $x1 $y0]
    if {$first eq ""} {
        set first [blocked $x1 $y0 $x1 $y1]
    }
    set second [blocked $x0 $y0 $x0 $y1]
    if {$second eq ""} {
        set second [blocked $x0 $y1 $x1 $y1]
    }
    if {$first ne "" && $second ne ""} {
        return $first
    }
    return ""
}

# CHAINS
# Each chain is followed from its scan_in pad through buffers and inverters to the next scan
# input (a flop's SCD, a lockup latch's D or the scan_out pad), one element at a time.
proc pad_net {port pin} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match PAD_* [[$inst getMaster] getType]]} {
            return [list $inst [[$inst findITerm $pin] getNet]]
        }
    }
    return [list "" NULL]
}

proc next_element {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            } elseif {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && $master eq "sg13g2_dllrq_1")
                      || ($pin eq "c2p" && [string match *scan_out* [$inst getName]])} {
                lappend found [list $inst $pin]
            }
        }
    }
    return $found
}

set lengths {}
set hops {}
set longest {0 "" ""}
set crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [pad_net scan_in\[$chain\] p2c] previous net
    set flops 0
    set chain_longest {0 "" ""}
    while 1 {
        if {$net eq "NULL"} {
            check 0 "chain $chain is open after $flops flops"
            break
        }
        set next [next_element $net]
        if {[llength $next] != 1} {
            check 0 "chain $chain has [llength $next] scan sinks on [$net getName]"
            break
        }
        lassign [lindex $next 0] inst pin
        lassign [centre $previous] x0 y0
        lassign [centre $inst] x1 y1
        set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set from [string map {\\ {}} [$previous getName]]
        set to [string map {\\ {}} [$inst getName]]
        set sram [crossed $x0 $y0 $x1 $y1]
        if {[string match PAD* [[$previous getMaster] getType]] || [string match PAD* [[$inst getMaster] getType]]} {
            # The scan pads stand under u_coef_ram2 and u_aux_ram, so their hops are reported alone.
            puts [format "chain %d pad hop of %.0f um: %s -> %s" $chain $hop $from $to]
        } elseif {$sram ne ""} {
            puts [format "chain %d hop of %.0f um crosses %s: %s -> %s" $chain $hop $sram $from $to]
            incr crossings
        }
        if {![string match PAD* [[$previous getMaster] getType]] && ![string match PAD* [[$inst getMaster] getType]]} {
            lappend hops [list $hop $chain $from $to]
            if {$hop > [lindex $chain_longest 0]} {
                set chain_longest [list $hop $from $to]
            }
        }
        if {$pin eq "c2p"} {
            break
        }
        if {$pin eq "SCD"} {
            incr flops
        }
        set previous $inst
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $flops
    puts [format "chain %d: %d flops, longest hop %.0f um (%s -> %s)" $chain $flops {*}$chain_longest]
    if {[lindex $chain_longest 0] > [lindex $longest 0]} {
        set longest $chain_longest
    }
}

# RESULTS
foreach item [lrange [lsort -real -decreasing -index 0 $hops] 0 4] {
    puts [format "long hop %.0f um in chain %d: %s -> %s" {*}$item]
}
check [expr {$crossings == 0}] "no hop crosses an SRAM ($crossings do)"
check [expr {[lindex $longest 0] <= $hop_limit}] [format "longest hop %.0f um, at most %s um (%s -> %s)" \
    [lindex $longest 0] $hop_limit [lindex $longest 1] [lindex $longest 2]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check [expr {$spread <= $length_spread}] "chain lengths $lengths differ by at most $length_spread flops"

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "all checks passed"
