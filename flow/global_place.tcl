source flow/settings.tcl
source flow/common.tcl

open_stage power

# WIRES
set_routing_layers -signal $signal_layers
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layers $clock_rc_layers

# SPI TARGET
# The SPI target's flip-flops stay in the north-west corner, between the window SRAM and the
# north stack and under their pads, as the plan places the unit. Left free, placement pulled
# most of them to the registers in the centre band and left a few at the pads, so that the
# spi_sck tree spread over the die and a scan hop ran 1.4 mm across the lane 1 stack. The
# crossings to the registers are bounded at one core period and have room for the distance.
# The region is made here, after the scan swap, which replaces the flip-flops.
set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu $macro_halo]
set window [[sta::sta_to_db_inst [get_cells u_core/u_win_ram/u_macro]] getBBox]
set north [[sta::sta_to_db_inst [get_cells u_core/u_coef_ram0/u_macro]] getBBox]
set spi_region [odb::dbRegion_create $block spi_target]
$spi_region setRegionType INCLUSIVE
odb::dbBox_create $spi_region [$core xMin] [expr {[$window yMax] + $reach}] \
    [expr {[$north xMin] - $reach}] [$core yMax]
set spi_group [odb::dbGroup_create $spi_region spi_target]
set spi_flops 0
foreach cell [get_cells -hierarchical -filter "is_sequential == true" u_core/u_spi/*] {
    $spi_group addInst [sta::sta_to_db_inst $cell]
    incr spi_flops
}
if {$spi_flops == 0} {
    error "no flip-flop of u_core/u_spi found for its region"
}
puts "SPI target region: $spi_flops flip-flops"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout capacitance slew}
report_tns
report_wns

save_stage global_place
