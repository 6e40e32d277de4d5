source flow/settings.tcl

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# INPUTS
# POWER_ACTIVITY is the simulator's SAIF file or a Tcl file of pin activities such as sign-off
# writes.
set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set folder $::env(POWER_FOLDER)
set liberty [dict get $corner_liberty typical]
foreach file [concat $liberty [list $database $spef $activity]] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}
file mkdir $folder

foreach file $liberty {
    read_liberty $file
}
read_db $database
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ACTIVITY
# The simulator writes its SAIF file per net of the flat netlist and leaves the cell models out.
# read_saif finds no pins in it, and OpenROAD's stops at the first escaped name, so the file is
# read here and each net's toggles and time at 1 are set on its port or on every pin of the net.
# Sign-off's activity file gives transitions per second and duty for each pin and port, under
# names with dots for slashes. Densities are set in transitions per ns, and port_density keeps
# what the file gave each port, in transitions per second.
set_cmd_units -time ns
set port_density [dict create]
switch -- [file extension $activity] {
    .saif {
        set file [open $activity]
        set net_activity [dict create]
        while {[gets $file line] >= 0} {
            if {[regexp {^\(TIMESCALE\s+([0-9]+)\s*(ps|ns|fs)\)} $line -> scale unit]} {
                set tick_ns [expr {$scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
            } elseif {[regexp {^\(DURATION\s+([0-9]+)\)} $line -> duration]} {
                set window_ns [expr {$duration * $tick_ns}]
            } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name high unknown toggles]} {
                dict set net_activity [string map {\\ {}} $name] [list $high $unknown $toggles]
            }
        }
        close $file
        if {![info exists window_ns]} {
            fail "$activity has no TIMESCALE or DURATION"
        }
        puts "ACTIVITY [dict size $net_activity] nets over $window_ns ns"

        set matched 0
        set partly_unknown 0
        foreach net [get_nets *] {
            set name [get_full_name $net]
            if {![dict exists $net_activity $name]} {
                continue
            }
            lassign [dict get $net_activity $name] high unknown toggles
            set density [expr {$toggles / $window_ns}]
            set_power_activity -pins [get_pins -of_objects $net] -density $density \
                -duty [expr {$high * $tick_ns / $window_ns}]
            incr matched
            if {$unknown > 0} {
                incr partly_unknown
            }
        }
        puts "ACTIVITY $matched nets of the design set, $partly_unknown of them unknown for part of the window"

        foreach port [get_ports *] {
            set name [get_full_name $port]
            if {[dict exists $net_activity $name]} {
                lassign [dict get $net_activity $name] high unknown toggles
                set density [expr {$toggles / $window_ns}]
                set_power_activity -input_ports $port -density $density -duty [expr {$high * $tick_ns / $window_ns}]
                dict set port_density $name [expr {$density * 1e9}]
            }
        }
    }
    .tcl {
        set file [open $activity]
        set pin_activity [dict create]
        while {[gets $file line] >= 0} {
            if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
                dict set pin_activity [string map {\\ {}} $name] [list $density $duty]
            }
        }
        close $file
        puts "ACTIVITY [dict size $pin_activity] pins and ports in the file"

        set matched 0
        foreach port [get_ports *] {
            set name [get_full_name $port]
            if {[dict exists $pin_activity $name]} {
                lassign [dict get $pin_activity $name] density duty
                set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
                dict set port_density $name $density
                incr matched
            }
        }
        foreach pin [get_pins -hierarchical *] {
            set name [get_full_name $pin]
            set key [string map {/ .} $name]
            if {[dict exists $pin_activity $key]} {
                lassign [dict get $pin_activity $key] density duty
                set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
                incr matched
            }
        }
        puts "ACTIVITY $matched pins and ports of the design set"
    }
    default {
        fail "$activity is neither SAIF nor Tcl"
    }
}

# CLOCKS
# The tool gives every pin of a clock's tree the clock's own activity, whatever was set on it,
# and so also the pins behind a closed clock gate. Every clock is therefore removed, and each pin
# of a tree takes the toggles that the file gives its net, like any other pin. A clock pad with
# no activity in the file fails the run, since the trees would then be unknown.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    if {![dict exists $port_density $port]} {
        fail "clock $name: its pad $port has no activity in $activity"
    }
    puts "CLOCK $name ran at [format %.3f [expr {[dict get $port_density $port] / 2e6}]] MHz and is removed"
    delete_clock $clock
}

# ANNOTATION
# Every pin of a cell with a function must take its activity from the file. Any other pin would
# make the figure an estimate, so it fails the run.
set annotated 0
set missing {}
foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        lassign [get_property $pin activity] density duty origin
        if {$origin eq "user"} {
            incr annotated
            continue
        }
        lappend missing "[get_full_name $pin] $density $duty $origin"
    }
}
puts "ANNOTATED $annotated pins from the file, [llength $missing] other"
set file [open $folder/unannotated.txt w]
puts $file [join $missing \n]
close $file
if {[llength $missing] > 0} {
    fail "[llength $missing] pins take an activity that is not in $activity, listed in $folder/unannotated.txt"
}

# REPORT
report_power -digits 4
sta::redirect_file_begin $folder/report_power.txt
report_power -digits 6
sta::redirect_file_end

# INSTANCE TABLE
set table [open $folder/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} {
        continue
    }
    set figures [sta::instance_power $instance [sta::cmd_scene]]
    puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] {*}$figures] \t]
}
close $table
puts "POWER DONE"
