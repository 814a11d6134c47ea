source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the display controls only work once the viewer is up, even offscreen
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 40
  gui::set_heatmap Placement GridY 40
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
