source [file join [file dirname [info script]] common.tcl]

# VIEW is slow, typ or fast for a corner's parasitics and timing model, design for the netlists and
# the abstract, or func or shift for that mode's constraints. Each corner needs a session of its own:
# with several loaded, the timing model of the fast corner takes the slow clock-to-output times.
set view $::env(VIEW)
set dir [stage_dir views]
if {$view in {slow typ fast}} {
  set libs [set ${view}_libs]
} elseif {$view in {design func shift}} {
  set libs $slow_libs
} else {
  error "VIEW must be slow, typ, fast, design, func or shift, not $view"
}
foreach lib $libs {
  read_liberty $lib
}
read_stage finish

if {$view in {func shift}} {
  set ::env(ZSM_MODE) $view
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $dir/${top_module}_$view.sdc
} elseif {$view eq "design"} {
  write_verilog -remove_cells $fill_cells $dir/$top_module.v
  write_verilog -include_pwr_gnd $dir/${top_module}_physical.v
  write_abstract_lef -bloat_occupied_layers $dir/$top_module.lef
} else {
  # parasitics with the corner's capacitance spread
  extract_routed
  set spef $dir/${top_module}_$view.spef
  write_spef $spef.nominal
  set file [open $spef.nominal]
  set text [read $file]
  close $file
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $corner_capacitance $view] PF"]
  close $file
  unset text
  file delete $spef.nominal
  read_spef $spef

  # The timing model would count the ports' driving cell into every arc, so the constraints are read
  # without their set_driving_cell lines.
  set file [open $::env(VIEW_SDC)]
  set lines [split [read $file] \n]
  close $file
  set file [open $dir/model_$view.sdc w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $file
  set ::clock_tree_built 1
  read_sdc $dir/model_$view.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${top_module}_$view -cell_name $top_module $dir/${top_module}_$view.lib
}
