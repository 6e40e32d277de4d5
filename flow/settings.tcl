# LIBRARIES
# The layout is made with the abstracts of the flow scripts' IHP SG13G2 platform, which sign-off
# reads the layout with too. The 512x32 SRAM is not among them and takes the kit's abstract.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform/sg13g2_tech.lef
set cell_lefs [list $platform/sg13g2_stdcell.lef $platform/sg13g2_io.lef $platform/bondpad_70x70.lef]
set liberty_files [list \
    $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
foreach sram $srams {
    if {[file exists $platform/$sram.lef]} {
        lappend cell_lefs $platform/$sram.lef
    } else {
        lappend cell_lefs $pdk/sg13g2_sram/lef/$sram.lef
    }
    lappend liberty_files $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# FLOORPLAN
# The synthesis that fixed the outline (synth-8, with the buffers and output banks in SRAM) gave
# 0.782 mm2 of standard cells beside 0.933 mm2 of SRAM, so 53% utilisation asks for 3.24 mm2 of
# core: 4,272 sites by 417 rows at 1.3:1. The outline stays fixed from then on. The die adds
# 362.88 um on each side: seal ring and its space 63, bond pad 70, its metal exit 7, pad 180 and
# 42.88 for the core ring and the pad wiring. 362.88 is a multiple of both track pitches (0.48
# and 0.42), which puts the core's rows and the tracks on one grid.
set first_synthesis_cell_area 781744
set sram_area 932750
set target_utilisation 0.53
set site CoreSite
set core_width 2050.56
set core_height 1576.26
set core_margin 362.88
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-Metal5

# PADS
set io_offset 140
set bond_pad bondpad_70x70
# The kit's Pad.fR asks every metal that leaves a pad opening to run on at full width for 7 um.
# Each bond pad therefore stands 7 um out from its pad cell, and a strap of each metal fills the
# gap. The bond pads' outer edge then lies 63 um from the die edge, 26.6 um from the seal ring.
set bond_pad_exit 7.0
set pad_corner sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
# Each side lists its pads from the west or the south end. The sides other than the south
# spread their pads evenly along the row.
set pads_west {
    u_pad_iovss_west0 u_pad_link_sdin u_pad_link_fsync u_pad_link_bclk u_pad_vdd_west0
    u_pad_vss_west0 u_pad_codec_bclk u_pad_codec_fsync u_pad_codec_sdin u_pad_iovdd_west0
}
set pads_east {
    u_pad_iovss_east0 u_pad_host_sdout u_pad_host_mic_sdout u_pad_vdd_east0 u_pad_vss_east0
    u_pad_host_bclk u_pad_host_fsync u_pad_host_sdin u_pad_iovdd_east0
}
set pads_north {
    u_pad_spi_sck u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_vdd_north0 u_pad_vss_north0
    u_pad_irq u_pad_iovdd_north0 u_pad_iovss_north0 u_pad_vdd_north1 u_pad_vss_north1
}
set pads_south {
    u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2 u_pad_scan_in3 u_pad_vdd_south0 u_pad_vss_south0
    u_pad_iovdd_south0 u_pad_test_mode u_pad_rst_n u_pad_clk u_pad_scan_en u_pad_iovss_south0
    u_pad_vdd_south1 u_pad_vss_south1 u_pad_scan_out0 u_pad_scan_out1 u_pad_scan_out2 u_pad_scan_out3
}
# The clk pad stands under the middle of the 190 um gap between u_coef_ram2 and u_aux_ram (core
# x 1,170.96, die x 1,533.84, 146 um east of the die's centre), so that the clock trunk rises
# into the centre band without crossing an SRAM. The other south pads stand at a 105 um pitch
# from it, nine west and eight east, which leaves 42 um to the south-east corner's pad row end.
set clock_pad u_pad_clk
set clock_pad_centre 1533.84
set south_pitch 105

# MACROS
# Places are the lower left corners in core coordinates, after turning. North stack: coefficient
# bank on the edge (191.34 um), a 200 um lane channel, then the spectrum bank, 993.58 um up.
# The south stack mirrors it, and the centre band between them is 993.58 - 582.68 = 410.90 um.
# Both stacks start 100 um east of u_win_ram (191.34 um wide once turned), at 291.36 on the site
# grid, and the spectrum banks are centred under their coefficient banks ((784.48 - 416.64) / 2).
# u_coef_ram1 and u_aux_ram are flush east at 2,050.56 - 784.48, and u_win_ram is centred on the
# west edge on the row grid. The SRAM pins all lie on the bottom edge of the abstract: R0 faces
# them south, MX north and R90 east.
set macro_halo 40
set macro_places {
    u_core/u_coef_ram0/u_macro    291.36 1384.92 R0
    u_core/u_coef_ram1/u_macro   1266.08 1384.92 R0
    u_core/u_spec_ram0/u_macro    475.28  993.58 MX
    u_core/u_spec_ram1/u_macro   1450.00  993.58 MX
    u_core/u_spec_ram2/u_macro    475.28  391.34 R0
    u_core/u_coef_ram2/u_macro    291.36    0.00 MX
    u_core/u_aux_ram/u_macro     1266.08    0.00 MX
    u_core/u_win_ram/u_macro        0.00  396.90 R90
}

# POWER GRID
# The ring sits in the 42.88 um between core and pads: 4 + 10 + 5 + 10 um. Each crossing of a
# TopMetal1 strap with a Metal1 rail takes a via stack whose Metal2 to Metal5 pads are as wide as
# the strap, in every row, so the TopMetal1 straps are 2 um wide, near the layer's least width.
# A 4 um stack closed about ten tracks of Metal2 and Metal4, 16% of both layers at a 60 um pitch.
# TopMetal2 carries no stacks and keeps 4 um. Metal5 straps cross the SRAMs' supply pins 20 um
# apart, which puts at least one over the 38.8 um strip of VDD! beside their signal pins.
set ring_layers {TopMetal1 TopMetal2}
set ring_width 10
set ring_spacing 5
set ring_core_offset 4
set rail_strap_width 2
set strap_width 4
set strap_pitch 60
set sram_strap_width 3
set sram_strap_pitch 20

# PLACEMENT
# Estimates take a vertical and a horizontal layer each: the lower pair for signals and the upper
# pair for clocks, where the tree will run. The cells fill 48% of the rows, and a target density
# just above that spreads them evenly. At 0.60 they crowded the centre band between the SRAM
# stacks, where the vertical routes from the lane channels pass, and global routing overflowed
# over 3% of the die.
set place_density 0.50
set signal_rc_layers {Metal2 Metal3}
set clock_rc_layers {Metal4 Metal5}

# SCAN
set scan_chains 4
set scan_band 50
set scan_flops {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# SPARE CELLS
# Clusters of spare cells stand on a grid over the core, at whole sites and rows from the core's
# lower left corner. A grid point whose two rows do not run free under the whole cluster (an
# SRAM halo, a cut row or a placement blockage) is left empty, and the other points keep their
# names. Each list is one row of a cluster, lower row first, as master, kind and count.
set spare_pitch_x 199.68
set spare_pitch_y 151.2
set spare_origin_x 99.84
set spare_origin_y 113.4
set spare_rows {
    {sg13g2_sdfrbp_1 flop 1 sg13g2_inv_2 inv 2}
    {sg13g2_nand2_2 nand 2 sg13g2_nor2_2 nor 2 sg13g2_a21oi_2 a21oi 1 sg13g2_xor2_1 xor 1 sg13g2_mux2_2 mux 1
     sg13g2_buf_8 buf 1}
}
# Inputs are tied low, except the flop's reset, which is tied inactive. The tie cells follow the
# flop in the lower row, each with at most the library's fanout limit of 8 loads.
set spare_high_pins {RESET_B}
set spare_tie_fanout 8

# CORNERS
# From the clock tree on, repair and reports time the slow and the fast corner in one session.
# The kit characterizes its fast SRAM views at -55 C, the nearest to the cells' -40 C. The
# typical views serve only the hand-off timing models.
set corner_files [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C] \
    typical [list sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C]]
set corner_liberty {}
dict for {corner names} $corner_files {
    lassign $names cells pads memories
    set files [list $pdk/sg13g2_stdcell/lib/$cells.lib $pdk/sg13g2_io/lib/$pads.lib]
    foreach sram $srams {
        lappend files $pdk/sg13g2_sram/lib/${sram}_$memories.lib
    }
    dict set corner_liberty $corner $files
}
set repair_corners {slow fast}
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set layer_rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# The rules give nominal capacitance. The stages' timing reports take 1.12 times it at the slow
# corner and 0.88 times at the fast one as a margin, since sign-off extracts with rules of its
# own at nominal values for every corner.
set rc_scale [dict create slow 1.12 typical 1.0 fast 0.88]

# CLOCK TREE
# An SRAM closes its input latches about its address hold time (at the reference slew) after
# the edge at its clock pin, so that time is taken as its internal clock delay. The tree clocks
# the eight SRAM pins that much ahead of the flip-flops at the slow corner, and the lead shrinks
# with the corner as the macros' own delay does. Skew and insertion are judged on the flip-flops
# and on the SRAM pins plus this delay, at every corner.
set sram_clock_delay [dict create slow 0.85 typical 0.52 fast 0.34]
# The views give the same input timing for both depths, so one delay stands for both, and the
# skew that it gives is an estimate. The difference of the smallest clock-to-data times of the
# 512-word and 256-word views (6.42 against 5.15 ns at the slow corner) bounds how far the two
# depths' internal clock delays can differ.
set sram_access_difference [dict create slow 1.27 typical 0.76 fast 0.47]
set clock_skew_limit 0.6
set clock_insertion_limit 3.5
# The library's fanout limit of 8 holds for clock nets too.
set clock_cluster_size 8
# Half the skew limit goes to the tree, and the rest is left for routing and the corners.
set tree_skew_target 0.3
# The trunk's buffers stand about 500 um apart, which keeps the slew on its wide Metal4 and
# Metal5 wires near that of the tree's leaves.
set trunk_pitch 500
set trunk_ndr_width {Metal4:Metal5 *2}
set trunk_ndr_spacing *2
set trunk_layers Metal4-Metal5
set free_flop_tree_cells {sg13g2_buf_2 sg13g2_buf_4}
# The trees from the taps to the gates, and behind the gates, take strong buffers. Left to
# choose, the builder reached the prediction-error unit's gate through two buf_4 levels of
# 0.33 ns each, and the latest flip-flop at 3.65 ns against the limit of 3.5 ns.
set gate_tree_cells {sg13g2_buf_8 sg13g2_buf_16}
# Balancing behind the taps adds one buffer a round to every branch that ends at least a
# buffer's delay (slow corner) ahead of the latest sink, with a delay cell ahead of it where the
# branch waits longer.
set balance_cell sg13g2_buf_2
set balance_delay_cells {1.0 sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1}
set balance_step 0.15
set balance_tolerance 0.05
set balance_rounds 16

# TIMING REPAIR
# Repair keeps 0.1 ns of setup and hold in hand at every stage, for what routing and extraction
# take. Hold into the SRAM inputs is the most exposed to that.
set setup_margin 0.1
set hold_margin 0.1
set slew_margin 25
set hold_buffer_limit 0.08

# GLOBAL ROUTING
# Metal2 carries most pin access and Metal3 the rest, so both keep more room back than the upper
# layers. Metal1 holds the rails and the cells' pins, and the router is kept off it in the rows.
# The halos have no rows, so neither rails nor pins, and there Metal1 keeps 30% of its tracks for
# the routes that run along the SRAM edges.
set layer_adjustments {Metal1 0.9 Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set rowless_adjustments {Metal1 0.7}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# DETAILED ROUTING
set route_bottom_layer Metal1
set route_top_layer Metal5

# ECO
# Cells within 5 um of a marker that the router leaves move 10 um aside before their nets are
# routed again.
set marker_reach 5
set marker_step 10

# FILL
# Decap cells break the Metal1 spacing rule M1.b, so the rows get plain fill cells alone.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# GDS
# Cells come from the platform's GDS files, and the 512x32 SRAM from the kit's, as their
# abstracts do. The SRAM layouts hold a few empty placeholder cells of the bit-cell kit.
set gds_root $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layer_map $gds_root/sg13g2.map
set cell_gds [list $gds_root/gds/sg13g2_stdcell.gds $gds_root/gds/sg13g2_io.gds $gds_root/gds/$bond_pad.gds]
foreach sram $srams {
    if {[file exists $gds_root/gds/$sram.gds]} {
        lappend cell_gds $gds_root/gds/$sram.gds
    } else {
        lappend cell_gds $pdk/sg13g2_sram/gds/$sram.gds
    }
}
set empty_gds_cells {RM_IHPSG13_1P_BITKIT_16x2_}
