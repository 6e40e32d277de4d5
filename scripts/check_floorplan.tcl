source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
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

# TARGETS
set utilisation_start 0.53
set utilisation_most 0.70
set aspect 1.3
set halo_least 40
set channel_range {190 210}
set band_range {380 420}
set west_channel_least 95
set macro_pin_sides {
    u_core/u_coef_ram0/u_macro south
    u_core/u_coef_ram1/u_macro south
    u_core/u_spec_ram0/u_macro north
    u_core/u_spec_ram1/u_macro north
    u_core/u_spec_ram2/u_macro south
    u_core/u_coef_ram2/u_macro north
    u_core/u_aux_ram/u_macro north
    u_core/u_win_ram/u_macro east
}
set macro_edges {
    u_core/u_coef_ram0/u_macro {north}
    u_core/u_coef_ram1/u_macro {north east}
    u_core/u_coef_ram2/u_macro {south}
    u_core/u_aux_ram/u_macro {south east}
    u_core/u_win_ram/u_macro {west}
}
set port_sides {
    west {codec_bclk codec_fsync codec_sdin link_bclk link_fsync link_sdin}
    east {host_bclk host_fsync host_sdin host_sdout host_mic_sdout}
    north {spi_sck spi_cs_n spi_mosi spi_miso irq}
    south {clk rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
           scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
}
set supply_pads {vdd 6 vss 6 iovdd 4 iovss 4}
set chain_count 4
set chain_spread 0.05

# SETTINGS
check [expr {$signal_layers eq "Metal1-Metal5"}] "signals route on Metal1 to Metal5 ($signal_layers)"
check [expr {$macro_halo >= $halo_least}] "macro halo of $macro_halo um is at least $halo_least"
check [expr {$scan_chains == $chain_count}] "$scan_chains scan chains are set"

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set width [um [$core dx]]
set height [um [$core dy]]
check [expr {abs($width - $core_width) < 0.01 && abs($height - $core_height) < 0.01}] "core matches the settings"
check [expr {abs($width / $height - $aspect) < 0.02}] [format "core is %.2f x %.2f um, %.3f:1" $width $height [expr {$width / $height}]]
set start [expr {($first_synthesis_cell_area + $sram_area) / ($width * $height)}]
check [expr {abs($target_utilisation - $utilisation_start) < 0.001 && abs($start - $utilisation_start) < 0.005}] \
    [format "the first synthesis fills %.3f of the core" $start]

# UTILISATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict set macros [string map {\\ {}} [$inst getName]] $inst
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilisation [expr {($cell_area + $macro_area) / ($width * $height)}]
check [expr {$utilisation <= $utilisation_most}] \
    [format "utilisation %.3f (cells %.0f um2, SRAMs %.0f um2) is at most %.2f" $utilisation $cell_area $macro_area $utilisation_most]
check [expr {abs($macro_area - $sram_area) < 1.0}] "SRAM area matches the settings"

# MACROS
proc box {inst} {
    set b [$inst getBBox]
    return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

# A point of a master (x, y in database units) where it lands after placement, in um.
proc placed {inst x y} {
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    lassign [dict get [dict create \
        R0 [list $x $y] R90 [list [expr {$h - $y}] $x] R180 [list [expr {$w - $x}] [expr {$h - $y}]] \
        R270 [list $y [expr {$w - $x}]] MY [list [expr {$w - $x}] $y] MX [list $x [expr {$h - $y}]] \
        MXR90 [list $y $x] MYR90 [list [expr {$h - $y}] [expr {$w - $x}]]] [$inst getOrient]] dx dy
    lassign [$inst getLocation] x0 y0
    return [list [um [expr {$x0 + $dx}]] [um [expr {$y0 + $dy}]]]
}

# The side of its outline that the macro's signal pins lie along, after placement.
proc pin_side {inst} {
    set xs {}
    set ys {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                foreach x [list [$shape xMin] [$shape xMax]] {
                    foreach y [list [$shape yMin] [$shape yMax]] {
                        lassign [placed $inst $x $y] px py
                        lappend xs $px
                        lappend ys $py
                    }
                }
            }
        }
    }
    lassign [box $inst] x0 y0 x1 y1
    set low_x [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]
    if {$high_x - $low_x < 1.0} {
        return [expr {$low_x - $x0 < 1.0 ? "west" : ($x1 - $high_x < 1.0 ? "east" : "none")}]
    }
    if {$high_y - $low_y < 1.0} {
        return [expr {$low_y - $y0 < 1.0 ? "south" : ($y1 - $high_y < 1.0 ? "north" : "none")}]
    }
    return none
}

check [expr {[dict size $macros] == [dict size $macro_pin_sides]}] "[dict size $macros] SRAMs are placed"
lassign $core_box cx0 cy0 cx1 cy1
set grid [um [[ord::get_db_tech] getManufacturingGrid]]
dict for {name side} $macro_pin_sides {
    if {![dict exists $macros $name]} {
        check 0 "$name exists"
        continue
    }
    set inst [dict get $macros $name]
    lassign [box $inst] x0 y0 x1 y1
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    check [expr {$x0 >= $cx0 && $y0 >= $cy0 && $x1 <= $cx1 && $y1 <= $cy1}] "$name lies inside the core"
    lassign [$inst getLocation] lx ly
    check [expr {fmod($lx * 1.0, [$::block getDbUnitsPerMicron] * $grid) == 0 && fmod($ly * 1.0, [$::block getDbUnitsPerMicron] * $grid) == 0}] \
        "$name is on the manufacturing grid"
    check [expr {[pin_side $inst] eq $side}] "$name has its pins to the $side ([$inst getOrient], pins [pin_side $inst])"
    if {[dict exists $macro_edges $name]} {
        foreach edge [dict get $macro_edges $name] {
            set gap [dict get [dict create west [expr {$x0 - $cx0}] east [expr {$cx1 - $x1}] \
                                           south [expr {$y0 - $cy0}] north [expr {$cy1 - $y1}]] $edge]
            check [expr {abs($gap) < 0.01}] "$name is flush with the $edge edge of the core"
        }
    }
}

# Gaps between macros, and from each to the cells and rows, are measured on the larger axis.
proc separation {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
    return [expr {max($dx, $dy)}]
}

set names [dict keys $macros]
foreach a $names {
    foreach b $names {
        if {$a < $b} {
            set gap [separation [box [dict get $macros $a]] [box [dict get $macros $b]]]
            check [expr {$gap >= $halo_least - 0.01}] [format "%s and %s stand %.2f um apart" $a $b $gap]
        }
    }
}
set too_close 0
foreach inst $cells {
    set cell_box [box $inst]
    foreach name $names {
        if {[separation $cell_box [box [dict get $macros $name]]] < $halo_least - 0.01} {
            incr too_close
            if {$too_close <= 5} {
                puts "      [$inst getName] stands inside the halo of $name"
            }
        }
    }
}
check [expr {$too_close == 0}] "no standard cell stands within $halo_least um of an SRAM ($too_close do)"
set rows_close 0
foreach row [$block getRows] {
    set b [$row getBBox]
    set row_box [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
    foreach name $names {
        if {[separation $row_box [box [dict get $macros $name]]] < $halo_least - 0.01} {
            incr rows_close
        }
    }
}
check [expr {$rows_close == 0}] "no row runs within $halo_least um of an SRAM"

proc edge {name side} {
    lassign [box [dict get $::macros $name]] x0 y0 x1 y1
    return [dict get [dict create west $x0 south $y0 east $x1 north $y1] $side]
}

if {[dict size $macros] == [dict size $macro_pin_sides]} {
    foreach lane {0 1} {
        set channel [expr {[edge u_core/u_coef_ram$lane/u_macro south] - [edge u_core/u_spec_ram$lane/u_macro north]}]
        check [expr {$channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1]}] \
            [format "lane %d channel is %.2f um, within %s" $lane $channel $channel_range]
    }
    set channel [expr {[edge u_core/u_spec_ram2/u_macro south] - [edge u_core/u_coef_ram2/u_macro north]}]
    check [expr {$channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1]}] \
        [format "lane 2 channel is %.2f um, within %s" $channel $channel_range]
    set band [expr {[edge u_core/u_spec_ram0/u_macro south] - [edge u_core/u_spec_ram2/u_macro north]}]
    check [expr {$band >= [lindex $band_range 0] && $band <= [lindex $band_range 1]}] [format "centre band is %.2f um high, within %s" $band $band_range]
    foreach name {u_core/u_coef_ram0/u_macro u_core/u_coef_ram2/u_macro} {
        set gap [expr {[edge $name west] - [edge u_core/u_win_ram/u_macro east]}]
        check [expr {$gap >= $west_channel_least}] [format "%s starts %.2f um east of u_win_ram" $name $gap]
    }
}

# PADS
set pads {}
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]] && [[$inst getMaster] getType] ne "PAD_SPACER"} {
        lappend pads $inst
    }
}
check [expr {[llength $pads] == 48}] "[llength $pads] pads"
set die_width [um [$die dx]]
set die_height [um [$die dy]]

proc pad_side {inst} {
    lassign [box $inst] x0 y0 x1 y1
    set gaps [dict create west $x0 east [expr {$::die_width - $x1}] south $y0 north [expr {$::die_height - $y1}]]
    set side west
    foreach candidate {east south north} {
        if {[dict get $gaps $candidate] < [dict get $gaps $side]} {
            set side $candidate
        }
    }
    return $side
}

dict for {side ports} $port_sides {
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            check 0 "port $port exists"
            continue
        }
        set pad ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match PAD_* [[[$iterm getInst] getMaster] getType]]} {
                set pad [$iterm getInst]
            }
        }
        check [expr {$pad ne "" && [pad_side $pad] eq $side}] "port $port has its pad on the $side side"
    }
}
foreach {pin count} $supply_pads {
    set found 0
    foreach inst $pads {
        if {[string match -nocase "*Pad[string map {io IO vdd Vdd vss Vss} $pin]" [[$inst getMaster] getName]]} {
            incr found
        }
    }
    check [expr {$found == $count}] "$found $pin pads, of $count"
}

# The core side of a pad is the top edge of its abstract (y = 180 um) after turning.
set facing_out 0
foreach inst $pads {
    lassign [placed $inst 0 [[$inst getMaster] getHeight]] px py
    set edge [dict get [dict create west $px east [expr {$die_width - $px}] \
        south $py north [expr {$die_height - $py}]] [pad_side $inst]]
    if {$edge < 300} {
        incr facing_out
    }
}
check [expr {$facing_out == 0}] "every pad faces the core ($facing_out do not)"

set abutting 0
foreach a $pads {
    foreach b $pads {
        if {$a ne $b && [pad_side $a] eq [pad_side $b] && [separation [box $a] [box $b]] <= 0.0} {
            incr abutting
        }
    }
}
check [expr {$abutting == 0}] "no pad abuts another pad"

set clock_pad ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match PAD_* [[[$iterm getInst] getMaster] getType]]} {
        set clock_pad [$iterm getInst]
    }
}
lassign [box $clock_pad] x0 y0 x1 y1
set offset [expr {($x0 + $x1) / 2 - $die_width / 2}]
check [expr {[pad_side $clock_pad] eq "south" && abs($offset) <= $die_width / 10}] \
    "the clk pad lies in the middle fifth of the south side ([format %.1f $offset] um from the centre)"

# SCAN CHAINS
# Scan data and enables are traced through buffers and inverters, counting the inversions.
proc reach {net accepts} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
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
                    lappend queue [list $out [expr {$inversions + ($kind eq "inv")}]]
                }
            } elseif {[$accepts $inst $master $pin]} {
                lappend found [list $inst $pin [expr {$inversions % 2}]]
            }
        }
    }
    return $found
}

proc scan_data {inst master pin} {
    expr {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && $master eq "sg13g2_dllrq_1")
          || ($pin eq "c2p" && [string match *scan_out* [$inst getName]])}
}

proc scan_enable {inst master pin} {
    expr {$pin eq "SCE"}
}

proc pad_net {port pin} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match PAD_* [[$inst getMaster] getType]]} {
            return [[$inst findITerm $pin] getNet]
        }
    }
    return NULL
}

set scan_flops {}
set spare_flops {}
foreach inst $cells {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        dict set scan_flops $inst 0
    }
}
set plain 0
foreach inst $cells {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        incr plain
    }
}
check [expr {$plain == 0}] "every flip-flop is a scan flop ($plain are not)"

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [pad_net scan_in\[$chain\] p2c]
    set length 0
    set last ""
    set broken ""
    while {$broken eq ""} {
        if {$net eq "NULL"} {
            set broken "an open net after $length flops"
            break
        }
        set next [reach $net scan_data]
        if {[llength $next] != 1} {
            set broken "[llength $next] scan sinks on [$net getName]"
            break
        }
        lassign [lindex $next 0] inst pin inverted
        if {$inverted} {
            set broken "an odd number of inverters before [$inst getName]"
            break
        }
        if {$pin eq "c2p"} {
            if {![string match "*scan_out$chain*" [$inst getName]]} {
                set broken "it ends at [$inst getName]"
            }
            break
        }
        if {$pin eq "SCD"} {
            if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
                set broken "[$inst getName] is visited twice"
                break
            }
            dict set scan_flops $inst [expr {$chain + 1}]
            incr length
            set last $inst
        }
        set net [[$inst findITerm Q] getNet]
    }
    check [expr {$broken eq ""}] "scan chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] $broken"
    lappend lengths $length
    if {$last ne ""} {
        set name [string map {\\ {}} [$last getName]]
        check [expr {![regexp {/stage1(\$.*)?$} $name]}] "scan chain $chain does not end on a synchronizer's first stage ($name)"
    }
}
set missing [llength [lmap {inst chain} $scan_flops { if {$chain} continue; set inst }]]
check [expr {$missing == 0}] "every scan flop is on a chain ($missing are not)"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check [expr {$longest - $shortest <= $chain_spread * $longest}] "chain lengths $lengths differ by at most [expr {int($chain_spread * 100)}]%"

# Spare flops stay off the chains and the clock tree, with their clock, data and scan pins on tie
# cells.
set loose 0
foreach inst $spare_flops {
    foreach pin {CLK D SCD SCE} {
        set net [[$inst findITerm $pin] getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [[[$iterm getInst] getMaster] getName]
                }
            }
        }
        if {$driver ni {sg13g2_tielo sg13g2_tiehi}} {
            incr loose
        }
    }
}
check [expr {$loose == 0}] "the [llength $spare_flops] spare flops are tied off the clock and the chains ($loose pins are not)"

set enables [reach [pad_net scan_en p2c] scan_enable]
set gates [llength [lmap inst $cells { if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue; set inst }]]
set inverted [llength [lmap sink $enables { if {![lindex $sink 2]} continue; set sink }]]
check [expr {[llength $enables] == [dict size $scan_flops] + $gates && $inverted == 0}] \
    "scan_en reaches the [dict size $scan_flops] scan flops and $gates clock gates ([llength $enables] enables, $inverted inverted)"

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "all checks passed"
