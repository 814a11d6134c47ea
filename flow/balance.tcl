source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Balance of clk_core on the routed wires, ahead of any hold repair: early branches are delayed and the
# SRAM leads trimmed. Every round routes the changed nets and extracts again.

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_stage route
set_wire_values {slow fast}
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
set db [ord::get_db]
set block [ord::get_db_block]
set dir [stage_dir balance]
set balance_label balance
set balance_delay_suffix delay_b
set outputs [driven_outputs]
set start_cells [llength [$block getInsts]]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc route_changes {snapshot round} {
  set nets [touched_nets $snapshot]
  foreach name [dict keys $::rewired] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  set ::rewired {}
  puts "$::balance_label: round $round, [llength $nets] nets routed again"
  destroy_wires $nets
  global_route -end_incremental
  detailed_route -output_drc $::dir/drc.rpt -bottom_routing_layer $::min_signal_layer \
    -top_routing_layer $::max_signal_layer -droute_end_iter $::route_end_iteration -verbose 1
  set markers [count_markers $::dir/drc.rpt]
  puts "$::balance_label: round $round, $markers router violations"
  if {$markers > 0} {
    error "$::balance_label: $markers router violations, see $::dir/drc.rpt"
  }
}

proc read_routed {} {
  read_extracted $::dir {slow fast}
}

balance_clock_tree read_routed route_changes $dir/balance.rpt
check_driven_outputs $outputs
write_stage balance
puts "balance: [expr {[llength [$block getInsts]] - $start_cells}] cells added"
foreach corner {slow fast} {
  file delete $dir/${top_module}_$corner.spef
}
