source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source $::env(LAYOUT_OPTIONS)

open_corners global_route
set_wires

# DETAILED ROUTE
set folder $::env(FLOW_BUILD)/detail_route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $folder/drc.rpt {*}$detail_route_options

# ANTENNAS
# A net that the router could not cure gets a diode, and the changed nets are routed again.
if {[check_antennas -report_file $folder/antenna.rpt]} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $folder/drc.rpt {*}$detail_route_options
    check_antennas -report_file $folder/antenna.rpt
}

# MARKERS
# Extraction stops on a short, so what the router leaves is cleared here as in the ECO.
clear_markers $folder

# Extraction drops the router's patches, so the stage is saved before it.
save_stage detail_route

# TIMING
extract_wires $folder/detail_route.spef
read_wires $folder/detail_route.spef
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 5 -format full_clock
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_scenes
report_design_area
