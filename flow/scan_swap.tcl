source flow/settings.tcl
source flow/common.tcl

open_stage macros

# SCAN FLOPS
# Every flip-flop becomes its scan twin under the same name. The twin has two more pins, which
# the database cannot swap in place, so the instance is made anew and its nets joined again.
# Scan data stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [sta::sta_to_db_net [get_nets -of_objects [get_pins u_pad_scan_en/*/p2c]]]
set twins [dict create {*}$scan_flops]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    incr swapped
}

# Flops that the RTL places as scan cells by hand have their scan enable tied off; it goes to
# scan_en too.
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $scan_enable
    }
}

# Synthesis ties the test enable of the clock gates that it adds low. Every gate opens in shift
# so that the whole chain shifts.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        [$inst findITerm SCE] connect $scan_enable
        incr gates
    }
}
puts "clock gates on scan_en: $gates"

# A flip-flop of another kind would be left out of the chains.
set plain [get_cells -quiet -filter {ref_name =~ sg13g2_df*}]
if {[llength $plain]} {
    error "[llength $plain] flip-flops have no scan twin, such as [get_full_name [lindex $plain 0]]"
}
puts "scan flops: $swapped"

save_stage scan_swap
