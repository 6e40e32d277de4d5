source flow/settings.tcl
source flow/common.tcl

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach file $liberty_files {
    read_liberty $file
}
read_verilog $::env(FLOW_BUILD)/synth/comber_afc.v
link_design comber_afc
read_sdc $func_sdc

# DIE AND ROWS
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]

# TRACKS
# One grid for Metal1 to Metal5 that the cells' pins lie on (0.48 um sites, 3.78 um rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD RING
# The abstracts give the corner cell no site of its own size. The corner rows get one here.
make_fake_io_site -name corner_site -width 180 -height 180
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site corner_site -offset $io_offset

# Finds the pad cell inside a wrapper instance, whatever the wrapper calls it, by its name in
# the database, where the flattened hierarchy's slash is escaped.
proc pad_cell {wrapper} {
    set cells [get_cells -quiet $wrapper/*]
    if {[llength $cells] != 1} {
        error "pad wrapper $wrapper holds [llength $cells] cells"
    }
    return [[sta::sta_to_db_inst $cells] getName]
}

# Pads stand with their centres at first + i * pitch along the row, measured from the die corner.
proc place_side {row wrappers first pitch} {
    set index 0
    foreach wrapper $wrappers {
        set centre [expr {$first + $index * $pitch}]
        set cell [pad_cell $wrapper]
        set width [[[[ord::get_db_block] findInst $cell] getMaster] getWidth]
        set start [expr {round($centre - [ord::dbu_to_microns $width] / 2.0)}]
        place_pad -row $row -location $start $cell
        incr index
    }
}

set pad_inner [expr {$io_offset + 180}]
set row_width [expr {$die_width - 2 * $pad_inner}]
set row_height [expr {$die_height - 2 * $pad_inner}]
foreach {row wrappers length} [list IO_NORTH $pads_north $row_width IO_WEST $pads_west $row_height \
                                     IO_EAST $pads_east $row_height] {
    set pitch [expr {double($length) / [llength $wrappers]}]
    place_side $row $wrappers [expr {$pad_inner + $pitch / 2}] $pitch
}
set clock_index [lsearch -exact $pads_south $clock_pad]
place_side IO_SOUTH $pads_south [expr {$clock_pad_centre - $clock_index * $south_pitch}] $south_pitch

place_corners $pad_corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment

# BOND PADS
# Each bond pad is placed over the pad's own bond pin (5 to 75 um along its edge), where it takes
# the port's terminal, and then moves out by the metal exit. A bond pad has no function, so the
# database keeps only its place, in bond_pads.tcl for the GDS stage, and the port's pin over it.
# On its net, 7 um from the pad cell's pin, it would leave the net open to extraction, and off
# its net the router would take it for a short with the port's pin.
set pad_cells [lmap wrapper [concat $pads_west $pads_east $pads_north $pads_south] { pad_cell $wrapper }]
place_bondpad -bond $bond_pad -offset {5.0 -70.0} $pad_cells
place_io_terminals IO_BOND_*/pad
remove_io_rows

set block [ord::get_db_block]
set step [ord::microns_to_dbu $bond_pad_exit]
set pin_boxes [dict create]
set bond_pad_places {}
foreach cell $pad_cells {
    set bond [$block findInst IO_BOND_$cell]
    set pad [[$block findInst $cell] getBBox]
    set box [$bond getBBox]
    set abutting [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign {0 0} dx dy
    if {[$pad yMin] >= [$box yMax]} {
        set dy -$step
    } elseif {[$pad yMax] <= [$box yMin]} {
        set dy $step
    } elseif {[$pad xMin] >= [$box xMax]} {
        set dx -$step
    } else {
        set dx $step
    }
    lassign [$bond getLocation] x y
    $bond setPlacementStatus PLACED
    $bond setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    set box [$bond getBBox]
    set square [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set exit [bond_pad_exit [$bond getName] $square]
    dict set pin_boxes $abutting [list $square $exit]
    lappend bond_pad_places [list [$bond getName] {*}[$bond getLocation] [$bond getOrient] $exit]
    odb::dbInst_destroy $bond
}
file mkdir $::env(FLOW_BUILD)/floorplan
set record [open $::env(FLOW_BUILD)/floorplan/bond_pads.tcl w]
puts $record [list set bond_pad_places $bond_pad_places]
close $record

# PORT PINS
# A bond pad carries its net on Metal2 to TopMetal2. Each signal port's pin is moved from
# TopMetal2 to Metal5 of the same bond pad, since no signal may stand above Metal5. Every port's
# pin then takes a second shape over the exit, so that it meets the pad cell's pin, as the drawn
# metal does.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            set square [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![dict exists $pin_boxes $square]} {
                error "port [$bterm getName] has a pin off the bond pads at $square"
            }
            set layer [expr {[$bterm getSigType] eq "SIGNAL" ? $metal5 : [$box getTechLayer]}]
            foreach shape [dict get $pin_boxes $square] {
                lappend shapes [list $layer {*}$shape]
            }
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $moved {*}$shape
        }
        $moved setPlacementStatus $status
    }
}

# SUPPLY PORTS
# A supply port's pin stands on TopMetal2 of its net's special wiring, the metal that the bond
# pad and exit give it in the GDS. The router counts a pin of a routed supply net without metal
# under it as a fault.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set swire [odb::dbSWire_create [$bterm getNet] ROUTED]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
    }
}

save_stage floorplan
