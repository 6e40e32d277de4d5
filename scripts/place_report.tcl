source flow/settings.tcl

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# INPUTS
# REPORT_DB is a placed database and REPORT_CORNER the corner of its Liberty views. Timing is
# judged at the slow corner and power at the typical one.
set database $::env(REPORT_DB)
set corner $::env(REPORT_CORNER)
if {![dict exists $corner_liberty $corner]} {
    fail "no corner $corner"
}
if {![file isfile $database]} {
    fail "$database is missing"
}
foreach file [dict get $corner_liberty $corner] {
    read_liberty $file
}
read_db $database
read_sdc $func_sdc

# PARASITICS
set_routing_layers -signal $signal_layers
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layers $clock_rc_layers
estimate_parasitics -placement

# WHOLE DESIGN
puts "REPORT corner $corner, $database"
puts [format "REPORT setup worst %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts [format "REPORT setup tns %.3f ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts [format "REPORT hold worst %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]

# UNITS AND HOST PORTS
# The worst setup path from and to the named cells of each unit, the host pads, and the
# crossings of clk with host_bclk and spi_sck, which are bounded at one core period.
proc worst {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        fail "no path for $label"
    }
    set path [lindex $paths 0]
    puts [format "REPORT %-26s %8.3f ns  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach unit {u_host_port u_bf} {
    set cells [get_cells -hierarchical -filter "is_sequential == true" u_core/$unit/*]
    if {[llength $cells] == 0} {
        fail "no flip-flop of $unit"
    }
    worst "from $unit" -from $cells
    worst "to $unit" -to $cells
}
worst "from host inputs" -from [get_ports {host_sdin host_fsync}]
worst "to host outputs" -to [get_ports {host_sdout host_mic_sdout}]
worst "clk to host_bclk" -from [get_clocks clk] -to [get_clocks host_bclk]
worst "host_bclk to clk" -from [get_clocks host_bclk] -to [get_clocks clk]
worst "clk to spi_sck" -from [get_clocks clk] -to [get_clocks spi_sck]
worst "spi_sck to clk" -from [get_clocks spi_sck] -to [get_clocks clk]

# POWER
# No activity is read: inputs toggle at 0.1 of their clock with a duty of 0.5, and the rest
# follows by propagation. Clocks are ideal, so no tree is counted. The scan and reset inputs
# hold still as in functional operation. Left at the default, scan_en passed every flop's scan
# input into its activity, so that the figure followed the order of the chains, which changes
# with every placement.
set_power_activity -input -activity 0.1 -duty 0.5
set_power_activity -input_ports [get_ports {scan_en scan_in[*]}] -activity 0 -duty 0
set_power_activity -input_ports [get_ports rst_n] -activity 0 -duty 1
report_power

# Output pads drive 10 pF, and the scan_out pads follow whichever flop ends each chain.
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
set corner_handle [sta::cmd_corner]
set pad_power 0.0
foreach pad $pads {
    set pad_power [expr {$pad_power + [lindex [sta::instance_power $pad $corner_handle] 3]}]
}
set total [lindex [sta::design_power $corner_handle] 3]
puts [format "REPORT power total %.3f mW, pads %.3f mW, core %.3f mW" [expr {$total * 1e3}] \
    [expr {$pad_power * 1e3}] [expr {($total - $pad_power) * 1e3}]]
