source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source $::env(LAYOUT_OPTIONS)

open_corners cts
set_wires
# Clock nets that reach no register or SRAM, the trunk among them, stay on the upper layers.
set_routing_layers -signal $signal_layers -clock $trunk_layers

# LAYER ADJUSTMENTS
# A region adjustment only cuts further, in proportion to the part of each gcell that it covers.
# A layer with a figure of its own outside the rows takes that figure everywhere, and each block of
# rows with the same ends gets the rest of the cut.
set row_spans {}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend row_spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set row_blocks {}
dict for {span heights} $row_spans {
    lassign $span x0 x1
    set heights [lsort -integer -index 0 $heights]
    lassign [lindex $heights 0] y0 y1
    foreach height [lrange $heights 1 end] {
        lassign $height low high
        if {$low != $y1} {
            lappend row_blocks [list $x0 $y0 $x1 $y1]
            set y0 $low
        }
        set y1 $high
    }
    lappend row_blocks [list $x0 $y0 $x1 $y1]
}

foreach {layer adjustment} $layer_adjustments {
    if {![dict exists $rowless_adjustments $layer]} {
        set_global_routing_layer_adjustment $layer $adjustment
        continue
    }
    set outside [dict get $rowless_adjustments $layer]
    set_global_routing_layer_adjustment $layer $outside
    set rest [expr {1.0 - (1.0 - $adjustment) / (1.0 - $outside)}]
    foreach block $row_blocks {
        set_global_routing_region_adjustment [lmap value $block { ord::dbu_to_microns $value }] \
            -layer $layer -adjustment $rest
    }
}
puts "row blocks: [llength $row_blocks]"

# GLOBAL ROUTE
# The router writes its report only where it finds overflow, so the report of an earlier run is
# removed first.
set congestion_report $::env(FLOW_BUILD)/global_route/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose

# REPAIR ON GLOBAL ROUTES
# The routes' detours and layers cost setup and hold that the placement estimates did not show.
# The changed nets get new routes at the end of the session.
estimate_parasitics -global_routing
report_scenes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

# TIMING
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 5 -format full_clock
report_tns
report_wns
report_scenes
report_design_area

save_stage global_route
