lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units, and the macros last.
read_liberty $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $libs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {512x64 512x32 256x64} {
    read_liberty $libs/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $libs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $libs/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads are placed only by the floorplan, or input pads end up as buffers. Scan flops are
# swapped in after the floorplan, so synthesis must not take them as enable flops.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# RTL and equivalence checks can pair every flip-flop with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /

# LAYOUT ESTIMATE
# Paths between registers get 5% more delay than the constraints' derate gives them, to leave
# room for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# DESIGN
read_rtl -top comber_afc {*}$sources
read_sdc -read_dir /opt/signoff $sdc
# Synthesis times rst_n as a plain input on clk. Behind a reset that has a setup exception it
# keeps every enable as a multiplexer and makes no clock gate.
unset_path_exceptions -from [get_ports rst_n]

# Supply pads and scan_in pads drive nothing before the layout, and an instantiated clock gate
# that is always enabled is kept only under dont_touch. The reset bypass muxes stay as drawn so
# that the raw reset reaches each domain only through its synchronizer.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*}]
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_mux2_1}]

# CLOCK GATING
# Every register group that loads under an enable gets a latch-based gate with a test enable in
# place of its hold multiplexer. Synthesis ties the gates' test enable low, and the layout joins
# it to scan_en with the scan flops.
set_clock_gating -max_bits 256 -cells sg13g2_slgcp_1

# BUILD
# A weight on power lets synthesis share one gate among small register sets with their enables
# joined, so that the clk tree reaches fewer gates.
synthesize -power 1 -stages $out_dir/stages
write_netlist $out_dir/comber_afc.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
