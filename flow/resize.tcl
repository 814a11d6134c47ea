source [file join [file dirname [info script]] common.tcl]

read_stage place
load_timing
set_dont_use $dont_use_cells
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set dir [stage_dir resize]
proc report_func {file} {
  foreach {port value} $::func_case_analysis {
    set_case_analysis $value [get_ports $port]
  }
  estimate_parasitics -placement
  report_worst_slack -max > $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $file
  report_worst_slack -max
  report_tns
  foreach {port value} $::func_case_analysis {
    unset_case_analysis [get_ports $port]
  }
}

puts "resize: before repair, func mode"
report_func $dir/paths_before.rpt

# setup repair in the layout mode, so that the scan paths stay timed
estimate_parasitics -placement
repair_timing -setup -setup_margin $resize_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

puts "resize: after repair, func mode"
report_func $dir/timing.rpt

# a miss beyond the limit is long logic that the RTL has to cut, not a layout fault
foreach {port value} $func_case_analysis {
  set_case_analysis $value [get_ports $port]
}
set worst [sta::worst_slack -max]
if {$worst < $placed_slack_limit} {
  error [format "resize: worst slack %.3f ns is below %.3f ns, see %s" $worst $placed_slack_limit $dir/timing.rpt]
}

write_stage resize
