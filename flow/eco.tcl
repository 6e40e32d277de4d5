source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source $::env(LAYOUT_OPTIONS)

open_corners detail_route
set_wires
set folder $::env(FLOW_BUILD)/eco

# REPAIR ROUNDS
# Only the cells on failing paths and nets change. Their nets get new global routes, and the
# router reroutes what the changes touched. Slews keep a quarter of their limits in hand, since
# sign-off's timer reads the slew at the far end of a long wire up to a third above the
# router's. A second round catches the new nets that came out longer than their estimates.
proc repair_round {spef} {
    extract_wires $spef
    read_wires $spef
    report_tns
    report_scenes
    global_route -start_incremental
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
    repair_timing -setup -setup_margin $::setup_margin {*}$::eco_repair_options
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -output_drc $::folder/drc.rpt {*}$::detail_route_options
    check_antennas -report_file $::folder/antenna.rpt
}
repair_round $folder/routed.spef
repair_round $folder/repaired.spef

# LAST MARKERS
clear_markers $folder

save_stage eco

# TIMING AFTER THE CHANGES
extract_wires $folder/eco.spef
read_wires $folder/eco.spef
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 5 -format full_clock
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_scenes
report_design_area
