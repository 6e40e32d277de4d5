# CLOCKS
# The bit clocks and spi_sck are defined as in functional mode. The clock muxes pass clk in their
# place, and they reach no register in shift.
create_clock -name clk -period 40 [get_ports clk]
create_clock -name codec_bclk -period 244.14 [get_ports codec_bclk]
create_clock -name link_bclk -period 244.14 [get_ports link_bclk]
create_clock -name host_bclk -period 244.14 [get_ports host_bclk]
create_clock -name spi_sck -period 50 [get_ports spi_sck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift holds test_mode and scan_en high. The clock muxes then pass clk to every domain, and the
# reset wrappers pass rst_n from the pad.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# rst_n is held inactive while the chains shift, since it reaches every asynchronous reset here.
set_case_analysis 1 [get_ports rst_n]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10 [all_outputs]

# SLEW LIMITS
# The limits of functional mode, since the same nets are timed and the slew tables do not
# depend on the period.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]

# SCAN PORTS
# Budgets count from the clk edge at its pad.
set_input_delay -clock clk -max 16 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 16 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set static_inputs [get_ports {codec_fsync codec_sdin link_fsync link_sdin host_fsync host_sdin spi_cs_n spi_mosi}]
set static_outputs [get_ports {host_sdout host_mic_sdout spi_miso irq}]
set_input_delay -clock clk 0 $static_inputs
set_output_delay -clock clk 0 $static_outputs

# The tester holds the functional inputs still while the chains shift. Each is bounded to one
# core period.
set_max_delay -ignore_clock_latency 8.68 -from $static_inputs
# Held inputs have no edge to hold against.
set_false_path -hold -from $static_inputs
# The tester strobes no functional output in shift. Each is bounded to one core period.
set_max_delay -ignore_clock_latency 8.68 -to $static_outputs
# No clk edge strobes these outputs, and they need no hold check.
set_false_path -hold -to $static_outputs

# SPARE FLOPS
# The spare flops have their clock pins tied low, and the timer counts them as unclocked. Once
# the tree stands, a clock of their own at those pins, which starts and ends no path, counts
# them as clocked. Before the tree it is left out, so that the tree builder does not take it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set spare_clock_pins [get_pins -quiet spare_*_flop*/CLK]
    if {[llength $spare_clock_pins]} {
        create_clock -name spare_flops -period 40 $spare_clock_pins
        set_clock_uncertainty -setup 0.25 [get_clocks spare_flops]
        set_clock_uncertainty -hold 0.05 [get_clocks spare_flops]
    }
}
