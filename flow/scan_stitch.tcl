source flow/settings.tcl
source flow/common.tcl

open_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each flop goes by its functional clock. The two stages of a synchronizer stay together, first
# stage then second, so that no chain ends on a first stage and the first stage feeds only its
# second stage.
set domain {}
foreach clock [all_clocks] {
    foreach cell [all_registers -edge_triggered -clock $clock -cells] {
        dict set domain [get_full_name $cell] [get_name $clock]
    }
}
set flops {}
foreach cell [get_cells -filter {ref_name =~ sg13g2_sdf*} *] {
    dict set flops [get_full_name $cell] [sta::sta_to_db_inst $cell]
}
set units {}
foreach name [lsort [dict keys $flops]] {
    if {[regexp {^(.*)/stage2(\$.*)?$} $name -> prefix suffix] && [dict exists $flops $prefix/stage1$suffix]} {
        continue
    }
    set members [list $name]
    if {[regexp {^(.*)/stage1(\$.*)?$} $name -> prefix suffix] && [dict exists $flops $prefix/stage2$suffix]} {
        lappend members $prefix/stage2$suffix
    }
    set clock clk
    if {[dict exists $domain $name]} {
        set clock [dict get $domain $name]
    }
    # The centre, as the scan hop check takes it: a flop beside an SRAM corner can clear it from
    # its origin and not from its centre.
    set box [[dict get $flops $name] getBBox]
    dict lappend units $clock [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $members]
}

# SCAN REGIONS
# The core is cut into horizontal regions along lines that cross no SRAM, as few as leave every
# column of a region meeting its free rows in one stretch. Flops taken column by column, up one
# column and down the next, then never jump over an SRAM.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [concat [list [$inst getName]] \
            [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]
    }
}

# Global placement leaves some flops in the SRAM halos, and legalization moves each to the
# nearest edge of its halo. The tour takes them there already, so that no flop is taken on one
# side of an SRAM and then placed on the other.
proc legal_place {x y} {
    set core_right [expr {$::core_left + $::core_width}]
    set core_top [expr {$::core_bottom + $::core_height}]
    foreach sram $::srams {
        lassign [lrange $sram end-3 end] x0 y0 x1 y1
        set x0 [expr {$x0 - $::macro_halo}]
        set y0 [expr {$y0 - $::macro_halo}]
        set x1 [expr {$x1 + $::macro_halo}]
        set y1 [expr {$y1 + $::macro_halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves {}
        if {$x0 >= $::core_left} {
            lappend moves [list [expr {$x - $x0}] $x0 $y]
        }
        if {$x1 <= $core_right} {
            lappend moves [list [expr {$x1 - $x}] $x1 $y]
        }
        if {$y0 >= $::core_bottom} {
            lappend moves [list [expr {$y - $y0}] $x $y0]
        }
        if {$y1 <= $core_top} {
            lappend moves [list [expr {$y1 - $y}] $x $y1]
        }
        return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
    }
    return [list $x $y]
}

set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
dict for {clock list} $units {
    dict set units $clock [lmap unit $list { lassign $unit x y members; concat [legal_place $x $y] [list $members] }]
}

proc stretches {bottom top x} {
    set blocked {}
    foreach sram $::srams {
        lassign [lrange $sram end-3 end] x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y0 < $top && $y1 > $bottom} {
            lappend blocked [list [expr {max($y0, $bottom)}] [expr {min($y1, $top)}]]
        }
    }
    set count 0
    set free_from $bottom
    foreach range [lsort -real -index 0 $blocked] {
        lassign $range low high
        if {$low - $free_from > 1.0} {
            incr count
        }
        set free_from [expr {max($free_from, $high)}]
    }
    if {$top - $free_from > 1.0} {
        incr count
    }
    return $count
}

proc monotone {bottom top} {
    set edges [list $::core_left [expr {$::core_left + $::core_width}]]
    foreach sram $::srams {
        lappend edges [lindex $sram 1] [lindex $sram 3]
    }
    set edges [lsort -real -unique $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        if {[stretches $bottom $top [expr {($left + $right) / 2}]] > 1} {
            return 0
        }
    }
    return 1
}

set cuts [list $core_bottom]
set candidates {}
foreach sram $srams {
    foreach y [list [lindex $sram 2] [lindex $sram 4]] {
        set inside 0
        foreach other $srams {
            if {$y > [lindex $other 2] && $y < [lindex $other 4]} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend candidates $y
        }
    }
}
lappend candidates [expr {$core_bottom + $core_height}]
set candidates [lsort -real -unique [lmap y $candidates { if {$y <= $core_bottom} continue; set y }]]
foreach y $candidates next [lrange $candidates 1 end] {
    if {$next eq "" || ![monotone [lindex $cuts end] $next]} {
        lappend cuts $y
    }
}
puts "scan regions: [lmap y $cuts { format %.2f $y }]"

# Columns are as wide as scan_band, an odd number of them, so that every region ends at its top
# with an upward column and the next starts from its bottom.
set columns [expr {int(round($core_width / $scan_band))}]
if {$columns % 2 == 0} {
    incr columns
}
set column_width [expr {$core_width / $columns}]

# Orders units region by region from south to north, each region running along x the other way
# from the one before.
proc tour {units} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set region 0
        while {$region < [llength $::cuts] - 1 && $y >= [lindex $::cuts [expr {$region + 1}]]} {
            incr region
        }
        set column [expr {min($::columns - 1, max(0, int(floor(($x - $::core_left) / $::column_width))))}]
        if {$region % 2} {
            set column [expr {$::columns - 1 - $column}]
        }
        lappend keyed [list [expr {$region * $::columns + $column}] [expr {$column % 2 ? -$y : $y}] $unit]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

# A hop crosses an SRAM when both L-shaped routes between its two ends pass through one.
proc overlaps {a b low high} {
    if {$a == $b} {
        return [expr {$a > $low && $a < $high}]
    }
    expr {max(min($a, $b), $low) < min(max($a, $b), $high)}
}

# The SRAMs count here with a margin, because detailed placement still moves the flops by a
# few rows after the chains are fixed.
set scan_margin 15.0

proc blocked {x0 y0 x1 y1} {
    foreach sram $::srams {
        lassign [lrange $sram end-3 end] left bottom right top
        set left [expr {$left - $::scan_margin}]
        set bottom [expr {$bottom - $::scan_margin}]
        set right [expr {$right + $::scan_margin}]
        set top [expr {$top + $::scan_margin}]
        if {[overlaps $x0 $x1 $left $right] && [overlaps $y0 $y1 $bottom $top]} {
            return [lindex $sram 0]
        }
    }
    return ""
}

proc crosses {x0 y0 x1 y1} {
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

proc hop_cost {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0) + ([crosses $x0 $y0 $x1 $y1] ne "" ? 1e6 : 0)}
}

# CHAINS
# Each chain starts with the flops of one bit clock or spi_sck, then a lockup latch, then clk
# flops, so that every clock change in a chain is a crossing into clk, which the functional
# constraints already bound. The clk flops form one tour of the core, cut into four pieces that
# fill the chains to the same length. Each piece may run either way, each group may end at any
# of its units, and the groups go to the pieces in the order that makes the hops from group to
# piece shortest.
set total 0
dict for {clock list} $units {
    incr total [flop_count $list]
}

set group_clocks [lsort [lmap clock [dict keys $units] { if {$clock eq "clk"} continue; set clock }]]
if {[llength $group_clocks] > $scan_chains} {
    error "[llength $group_clocks] clocks besides clk for $scan_chains chains"
}

# A group is small and may lie in several clusters, so it is ordered nearest first from a
# given unit.
proc nearest_order {units start} {
    set order [list [lindex $units $start]]
    set left [lreplace $units $start $start]
    while {[llength $left]} {
        set last [lindex $order end]
        set best 0
        set best_cost ""
        foreach unit $left index [lsearch -all $left *] {
            set cost [hop_cost $last $unit]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best $index
            }
        }
        lappend order [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return $order
}

# A group spread over pockets between SRAMs can leave the nearest-first order no next unit but
# one across an SRAM. Reversing stretches of the order while that makes it cheaper (2-opt)
# removes such hops and the long jumps back that a nearest-first order leaves.
proc two_opt {order} {
    set last [expr {[llength $order] - 1}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set index 0} {$index < $last - 1} {incr index} {
            set from [lindex $order $index]
            set next [lindex $order [expr {$index + 1}]]
            for {set end [expr {$index + 2}]} {$end <= $last} {incr end} {
                set head [lindex $order $end]
                set change [expr {[hop_cost $from $head] - [hop_cost $from $next]}]
                if {$end < $last} {
                    set after [lindex $order [expr {$end + 1}]]
                    set change [expr {$change + [hop_cost $next $after] - [hop_cost $head $after]}]
                }
                if {$change < -0.001} {
                    set order [concat [lrange $order 0 $index] [lreverse [lrange $order [expr {$index + 1}] $end]] \
                                   [lrange $order [expr {$end + 1}] end]]
                    set next [lindex $order [expr {$index + 1}]]
                    set improved 1
                }
            }
        }
    }
    return $order
}

set core_tour [tour [dict get $units clk]]

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    for {set index 0} {$index < [llength $items]} {incr index} {
        foreach rest [permutations [lreplace $items $index $index]] {
            lappend result [concat [list [lindex $items $index]] $rest]
        }
    }
    return $result
}

set padded $group_clocks
while {[llength $padded] < $scan_chains} {
    lappend padded ""
}
# A hop from a group to its piece that runs longer than long_hop costs a hundred times its
# excess, so that the plan takes another order or direction where one avoids it.
set long_hop 1000.0
set best ""
# Each chain fills to its share of the running total, so the lengths differ by a flop or two
# whatever the total. A synchronizer pair is left for the next chain where taking it would
# overshoot the share by more than it falls short.
foreach order [permutations $padded] {
    set pieces {}
    set rest $core_tour
    set filled 0
    foreach clock $order {
        set size [expr {$clock eq "" ? 0 : [flop_count [dict get $units $clock]]}]
        set take {}
        incr filled $size
        set share [expr {round(double($total) * ([llength $pieces] + 1) / $scan_chains)}]
        while {[llength $rest]} {
            set unit [lindex $rest 0]
            set count [llength [lindex $unit 2]]
            if {[llength $pieces] < $scan_chains - 1 && $filled + $count - $share >= $share - $filled} {
                break
            }
            set rest [lrange $rest 1 end]
            lappend take $unit
            incr filled $count
        }
        lappend pieces $take
    }
    set cost 0
    set plan {}
    foreach clock $order piece $pieces {
        set choice [list 0 [list $clock {} $piece]]
        if {$clock ne ""} {
            set group [dict get $units $clock]
            set choice ""
            foreach piece_way [list $piece [lreverse $piece]] {
                foreach unit $group index [lsearch -all $group *] {
                    set hop [hop_cost $unit [lindex $piece_way 0]]
                    set hop [expr {$hop + 100.0 * max(0.0, $hop - $long_hop)}]
                    if {$choice eq "" || $hop < [lindex $choice 0]} {
                        set choice [list $hop [list $clock $index $piece_way]]
                    }
                }
            }
        }
        set cost [expr {$cost + [lindex $choice 0]}]
        lappend plan [lindex $choice 1]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $plan]
    }
}

# Each group is ordered from the unit that the plan joins to its piece, and then reversed so
# that it ends there. A reversed group or piece still takes each synchronizer's first stage
# ahead of its second.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $best 1 $chain] clock join piece
    set groups($chain) {}
    if {$clock ne ""} {
        set group [lreverse [two_opt [nearest_order [dict get $units $clock] $join]]]
        lappend groups($chain) [list $clock $group]
    }
    lappend groups($chain) [list clk $piece]
}

# WIRING
proc output_net {inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create $::block "[$inst getName]_scan"]
    }
    return [$pin getNet]
}

proc pad_pin {wrapper pin} {
    return [[sta::sta_to_db_inst [get_cells $wrapper/*]] findITerm $pin]
}

# A lockup latch on the launching clock, open while it is low, holds the data for half a shift
# cycle where a chain passes from one clock tree to another. In shift every tree hangs from clk,
# but each behind its own clock mux, and their arrivals are not balanced.
proc lockup {chain index previous data} {
    set name scan_lockup_${chain}_$index
    set latch [odb::dbInst_create $::block [$::db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $::block ${name}_high]
    set out [odb::dbNet_create $::block ${name}_out]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
    [$latch findITerm D] connect $data
    [$latch findITerm Q] connect $out
    lassign [$previous getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $out
}

set report [open $::env(FLOW_BUILD)/scan_stitch/chains.txt w]
set replaced_nets {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [pad_pin u_pad_scan_in$chain p2c]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block scan_in_$chain]
    }
    set data [$scan_in getNet]
    set previous ""
    set previous_clock ""
    set length 0
    foreach group $groups($chain) {
        lassign $group clock ordered
        if {$previous ne "" && $clock ne $previous_clock} {
            set data [lockup $chain $lockups $previous $data]
            puts $report "lockup scan_lockup_${chain}_$lockups $previous_clock -> $clock"
            incr lockups
        }
        foreach unit $ordered {
            foreach name [lindex $unit 2] {
                set inst [dict get $flops $name]
                [$inst findITerm SCD] connect $data
                set data [output_net $inst]
                set previous $inst
                incr length
                puts $report "$chain $clock $name"
            }
        }
        set previous_clock $clock
    }
    set scan_out [pad_pin u_pad_scan_out$chain c2p]
    lappend replaced_nets [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $data
    puts "scan chain $chain: $length flops"
}
close $report
puts "scan lockup latches: $lockups"

# The tie cells that held scan_out low in the RTL now drive nothing.
foreach net [lsort -unique $replaced_nets] {
    if {$net eq "NULL"} {
        continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [[[lindex $pins 0] getInst] getMaster] eq [$db findMaster sg13g2_tielo]} {
        odb::dbInst_destroy [[lindex $pins 0] getInst]
        odb::dbNet_destroy $net
    }
}

# CLOCK GATES
# Every clock gate must take its test enable from the scan_en pad, through buffers or pairs of
# inverters at most (timing-driven placement adds both).
proc source_net {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
            break
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list $net [expr {$inversions % 2}]]
}

set scan_enable [[pad_pin u_pad_scan_en p2c] getNet]
foreach cell [get_cells -quiet -filter {ref_name == sg13g2_slgcp_1} *] {
    if {[source_net [[[sta::sta_to_db_inst $cell] findITerm SCE] getNet]] ne [list $scan_enable 0]} {
        error "clock gate [get_full_name $cell] takes its test enable from elsewhere"
    }
}

global_connect
save_stage scan_stitch
