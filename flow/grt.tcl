source [file join [file dirname [info script]] common.tcl]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_stage cts
set_wire_values {slow fast}

# the port budgets take their reference registers from the tree with its wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
if {[info procs use_rule_estimates] ne ""} {
  use_rule_estimates
}
set dir [stage_dir grt]

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $dir/congestion.rpt -verbose

# repair with wires from the global routes; moved cells are routed again
estimate_parasitics -global_routing
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

# Hold waits for the routed tree after the balance stage, where each repair is the one that sign-off
# needs.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $dir/antenna.rpt

# The adjustments keep tracks back for the detailed router, so the report lists the gcell edges over the
# adjusted capacity, not over the tracks.
set report [open $dir/congestion.rpt]
set crowded [regexp -all -line {^violation type} [read $report]]
close $report
puts "grt: $crowded gcell edges over the adjusted capacity"
if {[info procs check_routes] ne ""} {
  check_routes $dir/routability.rpt
}

write_stage grt

# reports in the functional mode, wires from the global routes
foreach {port value} $func_case_analysis {
  set_case_analysis $value [get_ports $port]
}
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "grt: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
set report $dir/timing.rpt
report_clock_skew -scenes slow > $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_design_area
