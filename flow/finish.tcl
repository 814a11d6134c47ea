source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] mode_slack.tcl]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_stage fill
set dir [stage_dir finish]
write_stage finish

# checks of the final layout
check_placement -verbose
set antennas [check_antennas -report_file $dir/antenna.rpt]
drt::check_drc -output_file $dir/drc.rpt
set report [open $dir/drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "finish: $antennas antenna violations, $markers router violations"
if {$antennas > 0 || $markers > 0} {
  error "finish: $antennas antenna and $markers router violations, see $dir"
}
report_wire_length -summary -detailed_route
report_design_area

# parasitics, one extraction with the capacitance scaled per corner
extract_routed
write_spef $dir/zsm.spef
set file [open $dir/zsm.spef]
set text [read $file]
close $file
# the typical corner's file serves the clock tree check; this session times slow and fast only
foreach corner {slow typ fast} {
  set file [open $dir/zsm_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $corner_capacitance $corner] PF"]
  close $file
  if {$corner ne "typ"} {
    read_spef -corner $corner $dir/zsm_$corner.spef
  }
}
unset text
file delete $dir/zsm.spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach {port value} $func_case_analysis {
  set_case_analysis $value [get_ports $port]
}
set report $dir/timing.rpt
report_clock_skew -scenes slow > $report
report_clock_skew -scenes fast >> $report
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "finish: %d slew, %d capacitance and %d fanout violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_clock_skew -scenes slow
report_clock_latency -scenes slow

# macro clock lead over the capture flip-flops at the slow corner
set block [ord::get_db_block]
set captures {}
foreach inst [$block getInsts] {
  if {[regexp "^(.*)\\.$macro_capture_register\\\[\[0-9\]+\\\]" [plain_name $inst] -> wrapper]} {
    dict lappend captures $wrapper [get_property [get_pins [[$inst findITerm CLK] getName]] arrival_max_rise]
  }
}
set leads {}
set file [open $dir/macro_clocks.rpt w]
puts $file [format "%-48s %8s %8s" macro capture lead]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set arrivals [dict get $captures [regsub {\.[^.]+$} [plain_name $inst] {}]]
  set capture [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set pin [get_pins [[$inst findITerm [lindex $macro_clock_pins 0]] getName]]
  set lead [expr {$capture - [get_property $pin arrival_max_rise]}]
  puts $file [format "%-48s %8.3f %8.3f" [plain_name $inst] $capture $lead]
  lappend leads $lead
}
close $file
puts [format "finish: macro clock lead %.3f to %.3f ns at the slow corner" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
# the layout is written first, so that a lead outside the window can still be inspected
set outside 0
foreach lead $leads {
  if {$lead < [lindex $macro_clock_lead 0] || $lead > [lindex $macro_clock_lead 1]} {
    incr outside
  }
}

# slack of sign-off's modes, the last report, since it leaves the session on the shift mode's scenes
report_mode_slack finish: [list slow $dir/zsm_slow.spef fast $dir/zsm_fast.spef]

if {$outside > 0 && ![lead_miss_listed]} {
  error "finish: $outside macro clock leads outside $macro_clock_lead ns, see $dir/macro_clocks.rpt"
} elseif {$outside > 0} {
  puts "finish: $outside macro clock leads outside $macro_clock_lead ns, listed as pending"
}
