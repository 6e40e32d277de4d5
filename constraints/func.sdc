# CLOCKS
create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name codec_bclk -period 244.14 [get_ports codec_bclk]
create_clock -name link_bclk -period 244.14 [get_ports link_bclk]
create_clock -name host_bclk -period 244.14 [get_ports host_bclk]
create_clock -name spi_sck -period 50 [get_ports spi_sck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# test_mode is tied low in functional operation. Holding it at 0 selects the bit clocks and
# spi_sck at the clock muxes and the synchronized resets at the reset wrappers.
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10 [all_outputs]

# SLEW LIMITS
# Data nets are held to 1.0 ns and clock nets to 0.6 ns at the slow corner. The clock limit sits
# above the 0.53 ns edge that the board gives the clock pads, which no repair can change.
# Note that the design limit also reaches the output pads' board net (about 2.8 ns into the
# 10 pF load at the bond pad), which the port budgets judge instead.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]

# CLOCK CROSSINGS
# The five clocks are asynchronous to each other. Every crossing is a two-flop synchronizer, or
# held data taken one cycle after its synchronized toggle, or a reset released through a reset
# synchronizer.
set crossings {
    clk codec_bclk    codec_bclk clk
    clk link_bclk     link_bclk clk
    clk host_bclk     host_bclk clk
    clk spi_sck       spi_sck clk
}
foreach {launch capture} $crossings {
    # A crossing must reach its synchronizer within one core period.
    set_max_delay -ignore_clock_latency 8.68 -from [get_clocks $launch] -to [get_clocks $capture]
    # Asynchronous clocks have no edge to hold against.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# The host port's core end must hold the count that the transmitter took before that count
# leaves the returned synchronized count, which passes two flops more than the take toggle. The
# take would come later only if its path were slower by nearly a core period and its
# synchronizer resolved late, so both paths are held to half a core period. The flops get their
# names in synthesis, so the bound applies from placement on.
set host_returns [get_pins -quiet {u_core/u_host_port/u_take_sync/stage1*/D u_core/u_host_port/u_count_return*/stage1*/D}]
if {[llength $host_returns] > 0} {
    # Half a core period on the two returns of the host transmitter, for the reason above.
    set_max_delay -ignore_clock_latency 4.34 -to $host_returns
}

# CODEC AND LINK TDM
# Every port is a pad, so each budget counts from its clock's edge at the clock pad.
# Frame syncs and data change after a rising edge of their bit clock and are sampled on the next
# rising edge, a full bit period later.
set_input_delay -clock codec_bclk -max 110 [get_ports {codec_fsync codec_sdin}]
set_input_delay -clock codec_bclk -min 0 [get_ports {codec_fsync codec_sdin}]

set_input_delay -clock link_bclk -max 122 [get_ports {link_fsync link_sdin}]
set_input_delay -clock link_bclk -min 0 [get_ports {link_fsync link_sdin}]

# HOST TDM
# host_sdout and host_mic_sdout leave on the rising edge before the one on which the host
# samples them.
set_input_delay -clock host_bclk -max 98 [get_ports {host_fsync host_sdin}]
set_input_delay -clock host_bclk -min 0 [get_ports {host_fsync host_sdin}]
set_output_delay -clock host_bclk -max 98 [get_ports {host_sdout host_mic_sdout}]
set_output_delay -clock host_bclk -min 0 [get_ports {host_sdout host_mic_sdout}]

# SPI TARGET
# The controller launches spi_mosi and spi_cs_n on the falling edge of spi_sck, and they are
# sampled on the next rising edge. spi_miso leaves a rising edge ahead of the one on which the
# controller samples it.
set_input_delay -clock spi_sck -clock_fall -max 20 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -min 0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 25 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0 [get_ports spi_miso]

# ASYNCHRONOUS AND STATIC PORTS
set static_inputs [get_ports {rst_n scan_en scan_in[*]}]
set static_outputs [get_ports {irq scan_out[*]}]
set_input_delay -clock clk 0 $static_inputs
set_output_delay -clock clk 0 $static_outputs

# rst_n asserts asynchronously and is released through a reset synchronizer in each domain.
# scan_en and scan_in hold still in functional operation. Each is bounded to one core period.
set_max_delay -ignore_clock_latency 8.68 -from $static_inputs
# These inputs do not change with clk and have no edge to hold against.
set_false_path -hold -from $static_inputs
# Nothing reads scan_out in functional operation, and irq is a level that the host samples on its
# own clock. Each is bounded to one core period.
set_max_delay -ignore_clock_latency 8.68 -to $static_outputs
# No clk edge strobes these outputs, and they need no hold check.
set_false_path -hold -to $static_outputs

# TEST MODE
# test_mode selects the reset bypass and the clock muxes and is held by case analysis, so no
# path starts at it. It still gets an input delay on clk, since synthesis keeps an enable
# multiplexer in place of a clock gate behind any reset that an untimed input can select.
set_input_delay -clock clk 0 [get_ports test_mode]

# SPARE FLOPS
# The spare flops have their clock pins tied low, and the timer counts them as unclocked. Once
# the tree stands, a clock of their own at those pins, which starts and ends no path, counts
# them as clocked. Before the tree it is left out, so that the tree builder does not take it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set spare_clock_pins [get_pins -quiet spare_*_flop*/CLK]
    if {[llength $spare_clock_pins]} {
        create_clock -name spare_flops -period 8.68 $spare_clock_pins
        set_clock_uncertainty -setup 0.25 [get_clocks spare_flops]
        set_clock_uncertainty -hold 0.05 [get_clocks spare_flops]
    }
}
