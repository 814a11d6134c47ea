# Picture of the revision's layout with the cells that its change added, moved
# or resized highlighted: the whole die, and a close view around those cells.
# LAYOUT_DEF: the revision's final DEF; CELL_LIST: one instance name a line
# (scripts/def_diff.py --names); PICTURE and PICTURE_CLOSE: the two PNG files.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set names {}
set file [open $::env(CELL_LIST)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $file
if {[llength $names] == 0} {
  error "eco_picture: $::env(CELL_LIST) names no cell"
}

# bounding box of the listed cells, in microns
set dbu [$block getDbUnitsPerMicron]
set box {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_picture: no instance $name in the layout"
  }
  set cell_box [$inst getBBox]
  set corners [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
  if {$box eq {}} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
      [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] \
      [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
set margin 60.0
set close_area [list [expr {[lindex $box 0] / double($dbu) - $margin}] \
  [expr {[lindex $box 1] / double($dbu) - $margin}] \
  [expr {[lindex $box 2] / double($dbu) + $margin}] \
  [expr {[lindex $box 3] / double($dbu) + $margin}]]
puts "eco_picture: [llength $names] cells within [format {%.1f %.1f %.1f %.1f} {*}$close_area] um"

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  foreach name $names {
    gui::highlight_inst $name 0
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
  save_image -area $close_area -width $::env(PICTURE_WIDTH) $::env(PICTURE_CLOSE)
} false
