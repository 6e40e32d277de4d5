source flow/settings.tcl
source flow/common.tcl

open_stage scan_stitch

# WIRES
# The platform's layer values, fitted to extraction, as in the later stages. With the technology
# LEF's, which give about half the capacitance, repair here left 545 pins over the 1.0 ns limit
# that the clock tree stage then saw.
set_routing_layers -signal $signal_layers
source $layer_rc_script
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layers $clock_rc_layers

# RESET TREES
source flow/reset_tree.tcl

# REPAIR
# The scan enable reaches every flop. Repair builds its buffer tree within the library's fanout
# limit of 8, and mends slew and capacitance to the limits of the constraints. It takes no slew
# margin here, because a margin also cuts the fanout limit and split about a thousand nets of
# seven and eight loads. The ECO keeps the margin on the extracted routes.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 5
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# WORST PATHS
# The latest 30 paths with their depth in cells, buffers and inverters counted apart.
set report [open $::env(FLOW_BUILD)/detail_place/paths.rpt w]
puts $report [format "%8s %6s %8s  %-60s %s" slack cells buffers startpoint endpoint]
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack] 0 29] {
    set cells 0
    set buffers 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)_} [get_property [get_property $pin instance] ref_name]]} {
            incr buffers
        } else {
            incr cells
        }
    }
    puts $report [format "%8.3f %6d %8d  %-60s %s" [get_property $path_end slack] $cells $buffers \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report

save_stage detail_place
