source [file join [file dirname [info script]] common.tcl]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_stage grt
set ::env(MIN_ROUTING_LAYER) $min_signal_layer
set ::env(MAX_ROUTING_LAYER) $max_signal_layer
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set dir [stage_dir route]

detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_end_iter $route_end_iteration -verbose 1

# a second pass for antennas that the route left
set violations [check_antennas -report_file $dir/antenna.rpt]
if {$violations > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  detailed_placement
  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -verbose 1
  set violations [check_antennas -report_file $dir/antenna.rpt]
}
puts "route: $violations antenna violations"
check_placement -verbose

# the DEF and the database are written ahead of any extraction, which drops the router's patches
write_stage route

# macro clock lead on extracted wires, reported; the finish stage judges it
foreach {port value} $func_case_analysis {
  set_case_analysis $value [get_ports $port]
}
read_extracted $dir slow
set captures [macro_captures]
set leads [lmap inst [macro_insts] {macro_lead $inst $captures}]
puts [format "route: macro clock lead %.3f to %.3f ns at the slow corner" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
foreach corner {slow fast} {
  file delete $dir/${top_module}_$corner.spef
}
