source flow/settings.tcl
source flow/common.tcl

open_stage floorplan

# SRAM PLACES
# Each macro is found by its instance name, placed with its lower left corner at the given core
# coordinates after turning, and fixed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
foreach {name x y orientation} $macro_places {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

# KEEP-OUTS
# Rows within the halo of a macro are cut, so that no standard cell stands closer than 40 um to
# an SRAM. Global placement leaves a few cells there all the same; legalization moves them out.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Routes between the lane channels and the centre band turn round the corners of the halos.
# Placement keeps to half density in a square of halo size beyond each halo corner that lies in
# the core, so that fewer pins compete with those routes for Metal2.
set reach [ord::microns_to_dbu $macro_halo]
foreach {name x y orientation} $macro_places {
    set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
    foreach {corner_x step_x} [list [expr {[$box xMin] - $reach}] -1 [expr {[$box xMax] + $reach}] 1] {
        foreach {corner_y step_y} [list [expr {[$box yMin] - $reach}] -1 [expr {[$box yMax] + $reach}] 1] {
            set far_x [expr {$corner_x + $step_x * $reach}]
            set far_y [expr {$corner_y + $step_y * $reach}]
            if {min($corner_x, $far_x) < [$core xMin] || max($corner_x, $far_x) > [$core xMax]
                || min($corner_y, $far_y) < [$core yMin] || max($corner_y, $far_y) > [$core yMax]} {
                continue
            }
            set blockage [odb::dbBlockage_create $block [expr {min($corner_x, $far_x)}] [expr {min($corner_y, $far_y)}] \
                [expr {max($corner_x, $far_x)}] [expr {max($corner_y, $far_y)}]]
            $blockage setMaxDensity 50
        }
    }
}

save_stage macros
