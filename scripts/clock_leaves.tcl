# Where clk_core's register spread lies on the final layout: within the tree's leaves or
# between them. One corner per session (CLOCK_TREE_CORNER slow, typ or fast), functional mode.
# Writes CLOCK_LEAVES_REPORT: the spread inside the widest leaf, the range of the leaves' mean
# arrivals, the registers by depth below the pin, gated against ungated, and the top-level
# units by mean arrival. Measures only; it judges nothing (make check-clock-tree does).
set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/scripts/layout_timing.tcl

set corner [env_corner CLOCK_TREE_CORNER]
set layout $::env(CLOCK_TREE_LAYOUT)
lassign [load_layout_timing $layout $corner] def spef
foreach {port value} $func_case_analysis {
  set_case_analysis $value [get_ports $port]
}

# count, lowest, highest, spread and mean
proc stats {values} {
  return [list [llength $values] {*}[summary $values]]
}

set leaves {}
set depths {}
set kinds {}
set units {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if {[string match RM_* $master] || $master in $clock_cells} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no arrival at [get_full_name $pin]"
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set leaf [$net getName]
  # up the tree to the pin: depth in cells, and whether a clock gate lies on the way
  set depth 0
  set gated 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    incr depth
    if {[[$cell getMaster] getName] in $clock_cells} {
      set gated 1
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    if {$depth > 64} {
      error "no end of the tree above [get_full_name $pin]"
    }
  }
  dict lappend leaves $leaf $arrival
  dict lappend depths $depth $arrival
  dict lappend kinds [expr {$gated ? "gated" : "ungated"}] $arrival
  set name [get_full_name $inst]
  set parts [split $name .]
  set unit [lindex $parts 0]
  if {[string match g_channel* $unit] && [llength $parts] > 2} {
    set unit [lindex $parts 0].[lindex $parts 2]
  }
  dict lappend units $unit $arrival
}
if {[dict size $leaves] == 0} {
  error "no register of clk_core was measured"
}

set out [open $::env(CLOCK_LEAVES_REPORT) w]
puts $out "clk_core register arrivals at the $corner corner, mode func, late (ns)"
puts $out "layout $def"
puts $out ""
set all {}
set widest 0.0
set widest_leaf {}
set means {}
dict for {leaf values} $leaves {
  lappend all {*}$values
  lassign [stats $values] count low high spread mean
  lappend means $mean
  if {$spread >= $widest} {
    set widest $spread
    set widest_leaf $leaf
  }
}
lassign [stats $all] count low high spread mean
puts $out [format "registers %d, %.3f to %.3f, spread %.3f, mean %.3f" $count $low $high $spread $mean]
lassign [stats $means] count low high spread mean
puts $out [format "leaves %d, leaf means %.3f to %.3f (%.3f apart)" $count $low $high $spread]
puts $out [format "widest leaf %s, %.3f" $widest_leaf $widest]
puts $out ""
puts $out [format "%-32s %7s %8s %8s %8s" group count min max mean]
foreach {title groups} [list depth $depths kind $kinds] {
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign [stats [dict get $groups $key]] count low high spread mean
    puts $out [format "%-32s %7d %8.3f %8.3f %8.3f" "$title $key" $count $low $high $mean]
  }
}
puts $out ""
set rows {}
dict for {unit values} $units {
  lappend rows [list $unit {*}[stats $values]]
}
foreach row [lsort -real -index 5 $rows] {
  lassign $row unit count low high spread mean
  puts $out [format "%-32s %7d %8.3f %8.3f %8.3f" $unit $count $low $high $mean]
}
close $out
