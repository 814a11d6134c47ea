source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set layout_timing_repo [file dirname [file dirname [file normalize [info script]]]]

# a final layout's cells, wires and one corner's libraries and parasitics; the files read
proc load_layout {layout corner} {
  set def $layout/$::top_module.def
  set spef $layout/${::top_module}_$corner.spef
  foreach file [list $def $spef] {
    if {![file isfile $file]} {
      error "missing $file"
    }
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib [set ::${corner}_libs] {
    read_liberty $lib
  }
  read_def $def
  read_spef $spef
  return [list $def $spef]
}

# the corner that the environment variable NAME names: slow, typ or fast
proc env_corner {name} {
  set corner $::env($name)
  if {$corner ni {slow typ fast}} {
    error "$name must be slow, typ or fast, not $corner"
  }
  return $corner
}

# a final layout timed at one corner with the block's constraints, its clocks propagated as built;
# the files read
proc load_layout_timing {layout corner} {
  set files [load_layout $layout $corner]
  set ::clock_tree_built 1
  read_sdc [file join $::layout_timing_repo constraints zsm.sdc]
  set_propagated_clock [all_clocks]
  return $files
}

# lowest, highest, spread and mean of a list of numbers
proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high [expr {$high - $low}] $mean]
}
