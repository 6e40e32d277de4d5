source flow/settings.tcl

set corner $::env(FLAT_CORNER)

# LIBRARIES
# Sign-off times the cells and SRAMs with the flow platform's Liberty where the platform has a
# view, and the pads with the kit's, so this session reads the same files.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach file [dict get $corner_liberty $corner] {
    set twin $platform_lib/[file tail $file]
    if {[file exists $twin] && ![string match sg13g2_io_* [file tail $file]]} {
        set file $twin
    }
    read_liberty $file
}

# LAYOUT AND PARASITICS
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(FLAT_DEF)
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(FLAT_SPEF)

# WORST PATH OF EACH PORT
# Sign-off's own table keeps one path for each endpoint, so a port shows there only where it
# starts or ends the worst path of some endpoint. Each port is searched here on its own.
set table [open $::env(FLAT_OUT) w]
puts $table [join {port direction setup_ns setup_end hold_ns hold_end} \t]
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set far [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
    set row [list $port $direction]
    foreach delay {max min} {
        set path [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay -sort_by_slack] 0]
        if {$path eq "" || [get_property $path slack] eq "INF"} {
            lappend row none none
        } else {
            lappend row [format %.3f [get_property $path slack]] [get_full_name [get_property $path $far]]
        }
    }
    puts $table [join $row \t]
    puts [format "%-16s %-7s setup %8s  hold %8s" $port $direction [lindex $row 2] [lindex $row 4]]
}
close $table
puts "flat port timing at the $corner corner written to $::env(FLAT_OUT)"
