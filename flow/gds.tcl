source flow/settings.tcl
source flow/common.tcl

read_db $::env(FLOW_BUILD)/fill/fill.odb
set folder $::env(FLOW_BUILD)/final
file mkdir $folder

# BOND PADS
# A bond pad is metal only, joined to its pad cell by a strap of each metal across the exit. The
# merge draws both at the places that the floorplan recorded, as it draws the seal ring. Every
# place must carry a port's pin, its bond pad square and its exit, and every pin a place, so that
# the GDS draws the bond pads where the database has the ports. The board net then ends at the
# pad cell's own pin, where sign-off judges the board load, and at the port's pin.
source $::env(FLOW_BUILD)/floorplan/bond_pads.tcl
set bond_master [[ord::get_db] findMaster $bond_pad]
set pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        lappend pins [lmap box [$bpin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    }
}
set bond_pads {}
foreach place $bond_pad_places {
    lassign $place name x y orient exit
    set square [list $x $y [expr {$x + [$bond_master getWidth]}] [expr {$y + [$bond_master getHeight]}]]
    if {[bond_pad_exit $name $square] ne $exit} {
        error "bond pad $name: its exit is not the gap to its pad cell"
    }
    if {[list $square $exit] ni $pins} {
        error "bond pad $name at $square carries no port's pin"
    }
    lappend bond_pads [format {{"name": "%s", "x": %d, "y": %d, "orient": "%s", "exit": [%s]}} \
        $name $x $y $orient [join $exit ", "]]
}
if {[llength $bond_pads] != 48 || [llength $pins] != 48} {
    error "[llength $bond_pads] bond pads and [llength $pins] port pins, 48 of each expected"
}

# FINAL DATABASE
write_def $folder/comber_afc.def
write_db $folder/comber_afc.odb

# GDS INPUTS
# The merge reads the abstracts with their full paths, the cells' layouts and the bond pads, and
# the seal ring takes the die's size. Bond pad positions are in database units.
set die [[ord::get_db_block] getDieArea]
set inputs [open $folder/gds_inputs.json w]
puts $inputs [format {{"def": "%s", "map": "%s", "lefs": [%s], "cells": [%s], "empty": [%s], "bond_pad": "%s", "bond_pad_gds": "%s", "bond_pads": [%s], "dbu": %d, "width": %.3f, "height": %.3f}} \
    $folder/comber_afc.def $layer_map \
    [join [lmap file [concat [list $tech_lef] $cell_lefs] { format {"%s"} $file }] ", "] \
    [join [lmap file $cell_gds { format {"%s"} $file }] ", "] \
    [join [lmap name $empty_gds_cells { format {"%s"} $name }] ", "] \
    $bond_pad $gds_root/gds/$bond_pad.gds [join $bond_pads ", "] [[ord::get_db_tech] getDbUnitsPerMicron] \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
close $inputs
