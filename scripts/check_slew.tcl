source flow/settings.tcl
source flow/corners.tcl

# One session a corner, on the extracted wires of CHECK_DB, with derates as the constraints set.
set corner $::env(CHECK_CORNER)
foreach file [dict get $corner_liberty $corner] {
    read_liberty $file
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set spef [file rootname $::env(CHECK_DB)]_clock_$corner.spef
if {![file exists $spef]} {
    extract_wires $spef
}
read_spef [scaled_wires $spef $corner]

# LIMITS
# The constraints' max transition, 1.0 ns on data and 0.6 ns on clock paths. SLEW_SCALE scales
# both, so that a run with a small scale shows the check failing.
set scale [expr {[info exists ::env(SLEW_SCALE)] ? $::env(SLEW_SCALE) : 1.0}]
set limits [dict create data [expr {1.0 * $scale}] clock [expr {0.6 * $scale}]]

# PINS
# The board side of the pads (the pad cells' outside pins and the bond pads on the same nets)
# is judged by the port budgets, and sign-off holds the pad cells' pins to their tables.
proc board_side {name} {
    expr {[string match IO_BOND_* $name] || [regexp {^u_pad_[^/]+/u_cell/pad$} $name]}
}
set worst [dict create data {0 none} clock {0 none}]
set over [dict create data 0 clock 0]
set counted 0
foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {[board_side $name]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
        continue
    }
    incr counted
    set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $name]
    }
    if {$slew > [dict get $limits $kind]} {
        dict incr over $kind
    }
}
if {$counted == 0} {
    puts "FAIL  no pin with a slew at the $corner corner"
    exit 1
}
set failures 0
foreach kind {data clock} {
    lassign [dict get $worst $kind] slew name
    set ok [expr {[dict get $over $kind] == 0}]
    puts [format "%-4s  %s slew %.3f ns at most %.2f at the %s corner, worst at %s, %d pins over" \
        [expr {$ok ? "pass" : "FAIL"}] $kind $slew [dict get $limits $kind] $corner $name [dict get $over $kind]]
    incr failures [expr {!$ok}]
}
exit [expr {$failures > 0}]
