source [file join [file dirname [info script]] common.tcl]

set stage $::env(PICTURE_STAGE)
read_physical
read_def $level_dir/$stage.def

# cells, macros, regions and pins; the straps would hide them. a routed
# level shows its signal layers above M1 as well
gui::set_display_controls "Layers/*" visible false
if {$stage in {final route eco}} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Regions" visible true

# at the top a cell is under a pixel, so its density is drawn instead
if {$picture_density} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement rebuild
}

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1600.0}] [file normalize $level_dir/picture_$stage.png]
