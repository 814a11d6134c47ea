source [file join [file dirname [info script]] common.tcl]

read_stage macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set x0 [expr {[$die xMax] - [dbu $keepout_size]}]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [expr {[$die yMin] + [dbu $keepout_size]}]
puts [format "keep-out: %.2f %.2f %.2f %.2f um" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]

odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
}

# rows end at the keep-out's west edge
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y1 || [$box xMax] <= $x0} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($x0 - [$box xMin]) / [$site getWidth]}]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites * [$site getWidth] >= [dbu $row_min_width]} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
      $sites $spacing
  }
  incr cut
}
puts "keep-out: $cut rows cut"

write_stage keepout
