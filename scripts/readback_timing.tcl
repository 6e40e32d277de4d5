source flow/settings.tcl

set folder $::env(VIEW_FOLDER)
set corner $::env(READBACK_CORNER)
set failures 0
proc check {ok message} {
    puts [format "%-4s  %s" [expr {$ok ? "pass" : "FAIL"}] $message]
    if {!$ok} {
        incr ::failures
    }
}

# ABSTRACT
read_lef $tech_lef
read_lef $folder/comber_afc.lef
set master [[ord::get_db] findMaster comber_afc]
if {$master eq "NULL"} {
    error "$folder/comber_afc.lef holds no macro comber_afc"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
check [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "abstract %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]

set signals {}
set supplies {}
foreach terminal [$master getMTerms] {
    set name [$terminal getName]
    if {[$terminal getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set shapes [lmap box [concat {*}[lmap pin [$terminal getMPins] { $pin getGeometry }]] {
        list [[$box getTechLayer] getName] [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]
    }]
    dict set signals $name [string tolower [$terminal getIoType]]
    check [expr {[list Metal5 70.0 70.0] in $shapes}] "pin $name on a 70 x 70 um Metal5 bond pad ($shapes)"
}
check [expr {[dict size $signals] == 28}] "[dict size $signals] signal pins, 28 expected"
check [expr {[lsort $supplies] eq {IOVDD IOVSS VDD VSS}}] "supply pins [lsort $supplies]"

# TIMING MODEL
# The standard cells give the board's driving cell, which the constraints name.
read_liberty [lindex [dict get $corner_liberty $corner] 0]
read_liberty $folder/comber_afc_$corner.lib
set model [get_lib_cells -quiet comber_afc_$corner/comber_afc]
if {$model eq ""} {
    error "$folder/comber_afc_$corner.lib holds no cell comber_afc in a library comber_afc_$corner"
}
# A bus is listed beside its bits, and only the bits are compared.
set model_pins {}
foreach pin [get_lib_pins comber_afc_$corner/comber_afc/*] {
    if {[get_property $pin direction] in {input output}} {
        dict set model_pins [get_name $pin] [get_property $pin direction]
    }
}
foreach name [dict keys $model_pins] {
    if {[llength [dict filter $model_pins key "$name\\\[*"]]} {
        dict unset model_pins $name
    }
}
check [expr {[lsort -stride 2 $model_pins] eq [lsort -stride 2 $signals]}] \
    "Liberty and LEF give the same [dict size $model_pins] signal pins and directions"

# BOARD NETLIST
# One instance of the die whose ports are the board's nets, with the buses of the abstract.
set directions {}
set bits {}
dict for {name direction} $signals {
    set net [regsub {\[\d+\]$} $name {}]
    dict set directions $net $direction
    if {$net ne $name} {
        dict lappend bits $net [regsub {^.*\[(\d+)\]$} $name {\1}]
    }
}
set declarations {}
set connections {}
dict for {net direction} $directions {
    if {[dict exists $bits $net]} {
        set range [lsort -integer [dict get $bits $net]]
        lappend declarations "$direction \[[lindex $range end]:[lindex $range 0]\] $net;"
    } else {
        lappend declarations "$direction $net;"
    }
    lappend connections ".$net\($net\)"
}
set board $::env(READBACK_OUT)_board.v
set file [open $board w]
puts $file "module board ([join [dict keys $directions] {, }]);"
puts $file "  [join $declarations "\n  "]"
puts $file "  comber_afc die ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $board
link_design board

# CONSTRAINTS
# The models are written in the functional mode, and are read with its constraints as sign-off
# reads them, driving cell included. The model's clock tree arcs stand for the die's own tree.
read_sdc $folder/comber_afc_func.sdc
set_propagated_clock [all_clocks]

set flat $::env(READBACK_OUT)_flat.sdc
write_sdc -no_timestamp $flat
set budgets {}
set bounds {}
set file [open $flat]
foreach line [split [string map [list "\\\n" " "] [read $file]] \n] {
    if {[string match "set_max_delay -ignore_clock_latency *" $line]} {
        regexp {(\S+)\s*$} $line -> bound
        foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
            dict set bounds $port [format %.2f $bound]
        }
    }
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]} $line -> kind delay clock options port]} {
        if {![string match *-min* $options]} {
            dict set budgets $port [list $kind $clock [format %.2f $delay]]
        }
    }
}
close $file

# PORT TIMING
set table [open $::env(READBACK_OUT).tsv w]
puts $table [join {port direction clock budget_ns bound_ns setup_ns hold_ns} \t]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set unconstrained 0
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set direction [dict get $signals $port]
    if {$port in $clock_ports} {
        continue
    }
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths $end [get_ports $port] -path_delay $delay -sort_by_slack] 0]
        if {$path eq "" || [get_property $path slack] eq "INF"} {
            lappend slacks none
        } else {
            lappend slacks [format %.3f [get_property $path slack]]
        }
    }
    lassign [expr {[dict exists $budgets $port] ? [dict get $budgets $port] : {none none none}}] kind clock budget
    set bound [expr {[dict exists $bounds $port] ? [dict get $bounds $port] : "none"}]
    puts $table [join [list $port $direction $clock $budget $bound {*}$slacks] \t]
    puts [format "%-16s %-7s %-11s budget %7s  bound %5s  setup %8s  hold %8s" $port $direction $clock $budget $bound {*}$slacks]
    if {$slacks eq {none none}} {
        incr unconstrained
    }
    # A bound that leaves out clock latency cannot leave out the die's clock tree, which the model
    # folds into its arcs, so such a port is reported and not judged here.
    if {$bound ne "none"} {
        continue
    }
    foreach slack $slacks {
        if {$slack ne "none" && $slack < 0} {
            check 0 "$port misses its budget by $slack ns"
        }
    }
}
close $table
# test_mode has an input delay on clk, for synthesis, but no path under case analysis
check [expr {[dict size $budgets] == 23}] "[dict size $budgets] ports with an input or output delay, 23 expected"
check [expr {$unconstrained == 1}] "$unconstrained port with no timed path (test_mode, held by case analysis)"

if {$failures} {
    error "$failures read-back checks failed at the $corner corner"
}
puts "read-back of the abstract and the $corner model passed"
