source flow/settings.tcl

read_db $::env(FLOW_BUILD)/fill/fill.odb
set folder $::env(FLOW_BUILD)/final
file mkdir $folder

# BOND PADS
# A bond pad is metal only, joined to its pad by overlap. The merge draws each one where the
# floorplan placed it, as it draws the seal ring, and the final database goes without them. The
# board net then ends at the pad cell's own pin, where sign-off judges the board load, and at
# the port's pin over the bond pad, with no pin of a cell that has no function on it.
set bond_pads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $bond_pad} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend bond_pads [format {{"name": "%s", "x": %d, "y": %d, "orient": "%s"}} \
        [$inst getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
}
if {[llength $bond_pads] != 48} {
    puts "Error: [llength $bond_pads] bond pads in the database, 48 expected"
    exit 1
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
