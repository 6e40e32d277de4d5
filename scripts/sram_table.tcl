source flow/settings.tcl

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# INPUTS
# One session a corner, as sign-off times them. The hand-off table reads the SPEF file that
# sign-off extracted for the corner, unscaled. The flow's own nominal extraction, which the
# clock tree check leaves beside the database, can be read instead with the flow's scale factor.
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set spef $::env(TABLE_SPEF)
set spef_scale $::env(TABLE_SCALE)
if {$spef_scale eq "flow"} {
    set spef_scale [dict get $rc_scale $corner]
}
set liberty [dict get $corner_liberty $corner]
foreach file [concat $liberty [list $database $spef]] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}
if {[file mtime $spef] < [file mtime $database]} {
    fail "$spef is older than $database"
}

foreach file $liberty {
    read_liberty $file
}
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set folder $::env(TABLE_FOLDER)
file mkdir $folder
set scaled $folder/sram_table_$corner.spef
exec python3 flow/scale_spef.py $spef $spef_scale $scaled
read_spef $scaled
file delete $scaled

# PARASITICS
# Port nets carry no wires and are left out of the SPEF on purpose. Any other net that drives a
# load must be in it, or the file belongs to another database.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
foreach line [lrange [split $report \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name] || [llength [get_ports -quiet $name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated [get_full_name $net]
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] nets have no parasitics in $spef, among them [lrange $unannotated 0 4]"
}

# SRAMS
set expected [lsort [lmap {name x y orientation} $macro_places { set name }]]
set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] { get_full_name $cell }]]
foreach name $expected {
    if {$name ni $macros} {
        fail "SRAM $name is not in $database"
    }
}
foreach name $macros {
    if {$name ni $expected} {
        fail "SRAM $name is not one of the eight that the floorplan places"
    }
}

# SLACK
# Inputs tied to a constant (A_DLY, the BIST port, a full bit mask) have no path and are
# skipped. Every other input pin, and every output that drives a load, must have a finite setup
# and hold slack. Slacks carry the derates of the constraints.
set columns {in_max "setup in" in_min "hold in" out_max "setup out" out_min "hold out"}
set failures 0
set rows {}
foreach name $macros {
    set worst [dict map {key label} $columns { list }]
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set pin_name [get_full_name $pin]
        if {[file tail $pin_name] eq "A_CLK"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            if {[sta::pin_sim_logic_value $pin] ne "X"} {
                continue
            }
            set side in
        } else {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                continue
            }
            set side out
        }
        foreach delay {max min} {
            set slack [get_property $pin slack_$delay]
            if {$slack eq "INF"} {
                puts "FAIL  $pin_name is unconstrained for [expr {$delay eq "max" ? "setup" : "hold"}]"
                incr failures
                continue
            }
            set key ${side}_$delay
            if {[dict get $worst $key] eq "" || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $pin_name]
            }
        }
    }
    dict for {key value} $worst {
        if {$value eq ""} {
            puts "FAIL  $name has no [dict get $columns $key] slack"
            incr failures
        } else {
            puts [format "%-28s %-9s %8.3f at %s" $name [dict get $columns $key] {*}$value]
        }
    }
    dict set rows $name $worst
}

# CLOCK ARRIVAL
# Arrivals are taken without derates, as the clock tree check takes them, and count from the
# edge at the clk pad.
unset_timing_derate
set macro_delay [dict get $sram_clock_delay $corner]
foreach name $macros {
    set pin [get_pins $name/A_CLK]
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        puts "FAIL  $name/A_CLK is not clocked by clk"
        incr failures
        continue
    }
    dict set rows $name arrival [get_property $pin arrival_max_rise]
}
if {$failures} {
    fail "$failures SRAM timing checks failed at the $corner corner"
}

# TABLE
set header {SRAM Size "Arrival (ns)" "Arrival + delay (ns)" "Setup in (ns)" "Hold in (ns)" "Setup out (ns)" "Hold out (ns)"}
set lines [list $header]
foreach name $macros {
    set row [dict get $rows $name]
    regexp {_(\d+x\d+)_} [get_property [get_cells $name] ref_name] -> size
    set arrival [dict get $row arrival]
    set line [list ``$name`` $size [format %.3f $arrival] [format %.3f [expr {$arrival + $macro_delay}]]]
    foreach key [dict keys $columns] {
        lappend line [format %.3f [lindex [dict get $row $key] 0]]
    }
    lappend lines $line
}
set widths [lmap column $header { string length $column }]
foreach line $lines {
    set widths [lmap width $widths cell $line { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {widths cells} {
    string trimright [join [lmap width $widths cell $cells { format %-*s $width $cell }] "  "]
}

set title "[string totitle $corner] corner"
set text [list $title [string repeat - [string length $title]] ""]
lappend text "Parasitics are read from [file tail $spef] with capacitance scaled by\
    $spef_scale, and cells are timed with the kit's Liberty. The clock arrival at A_CLK counts from the edge at the clk\
    pad without derates. The column with the internal clock delay is an estimate: the Liberty\
    views give no clock latency, so the delay is taken as the address hold time, $macro_delay ns,\
    for both depths. Slacks are the worst over the input pins (in) and over paths launched at A_CLK (out), with\
    the derates of the functional constraints." ""
lappend text $rule [table_line $widths $header] $rule
foreach line [lrange $lines 1 end] {
    lappend text [table_line $widths $line]
}
lappend text $rule ""
set table [open $folder/sram_table_$corner.rst w]
puts $table [join $text \n]
close $table
puts [join $text \n]
puts "SRAM table written at the $corner corner"
