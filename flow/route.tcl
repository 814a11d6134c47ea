source [file join [file dirname [info script]] common.tcl]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_stage grt
set_wire_values {slow fast}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
if {[info procs use_rule_estimates] ne ""} {
  use_rule_estimates
}
set dir [stage_dir route]

# decap
# The cells go in ahead of detailed routing, where the grid drops most, so that the router sees their
# Metal1. The libraries give them no capacitance, so they are counted by area.
set block [ord::get_db_block]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + [microns [$box dx]] * [microns [$box dy]]}]
}
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $used}]
set decap_info {}
foreach name $decap_cells {
  set master [[ord::get_db] findMaster $name]
  lappend decap_info $name [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set_pdnsim_net_voltage -net VDD -voltage $decap_supply_voltage
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap [expr {$decap_share * $free}] -cells $decap_info -net VDD
global_connect
set decaps 0
set decap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $decap_cells} {
    incr decaps
    set box [$inst getBBox]
    set decap_area [expr {$decap_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
}
puts [format "route: %d decap cells, %.0f um2 of %.0f um2 free" $decaps $decap_area $free]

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
