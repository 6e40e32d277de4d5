source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# OVERFLOW MARKERS
# The router writes its report only where it finds overflow, so a build without the file has none.
set report $::env(CONGESTION_REPORT)
set chip [[ord::get_db] getChip]
if {[file exists $report]} {
    set overflow [odb::dbMarkerCategory_fromTR $chip overflow $report]
} else {
    set overflow [odb::dbMarkerCategory_createOrReplace $chip overflow]
}
puts "overflow markers: [$overflow getMarkerCount]"

# PICTURE
# Markers and display controls are drawn only inside the viewer, so the picture is taken there.
gui::show {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/Metal1" visible false
    gui::select_marker_category $::overflow
    gui::fit
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
