source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_stage balance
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
set block [ord::get_db_block]
set dir [stage_dir eco]
set outputs [driven_outputs]
set start_cells [llength [$block getInsts]]

# hold uncertainty at register clock pins by the routed length of their leaf, so that hold repair keeps
# each its own margin above eco_hold_margin
proc leaf_hold_uncertainty {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set wire [[$clock getNet] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
    set margin $::eco_hold_margin
    foreach {from value} $::eco_leaf_hold_margins {
      if {$length >= $from} {
        set margin $value
      }
    }
    if {$margin > $::eco_hold_margin} {
      dict lappend pins [expr {$::clock_hold_uncertainty + $margin - $::eco_hold_margin}] [$clock getName]
    }
  }
  return $pins
}

set macro_clocks {}
foreach inst [macro_insts] {
  foreach pin $macro_clock_pins {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend macro_clocks [$inst getName]/$pin
    }
  }
}

proc report_slack {round} {
  foreach {port value} $::func_case_analysis {
    set_case_analysis $value [get_ports $port]
  }
  set clean 1
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    puts [format "eco: round %d, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $round $corner \
      $setup [sta::total_negative_slack -max -scene $corner] $hold [sta::total_negative_slack -min -scene $corner]]
    if {$setup < 0 || $hold < 0 || ($corner eq "fast" && $hold < $::eco_hold_margin - 0.05)} {
      set clean 0
    }
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts [format "eco: round %d, %d slew, capacitance and fanout violations" $round $limits]
  foreach {port value} $::func_case_analysis {
    unset_case_analysis [get_ports $port]
  }
  return [expr {$clean && $limits == 0}]
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# rounds go on past eco_rounds, two at most, while a miss remains
set round_limit [expr {$eco_rounds + 2}]
for {set round 1} {$round <= $round_limit} {incr round} {
  read_extracted $dir {slow fast}
  if {[report_slack $round]} {
    break
  }

  # repairs on the extracted wires, in the layout mode so that the scan paths are held too
  global_route -start_incremental
  set snapshot [layout_snapshot]
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins $macro_clocks]
  set leaf_pins [leaf_hold_uncertainty]
  dict for {uncertainty pins} $leaf_pins {
    set_clock_uncertainty -hold $uncertainty [get_pins $pins]
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  dict for {uncertainty pins} $leaf_pins {
    unset_clock_uncertainty -hold [get_pins $pins]
  }
  unset_clock_uncertainty -hold [get_pins $macro_clocks]
  legalize_around_tree [lindex $snapshot 0]
  check_placement -verbose
  set nets [touched_nets $snapshot]
  puts "eco: round $round, [expr {[llength [$block getInsts]] - [llength [dict keys [lindex $snapshot 0]]]}] cells added, [llength $nets] nets routed again"
  destroy_wires $nets
  global_route -end_incremental
  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -verbose 1
  set markers [count_markers $dir/drc.rpt]
  puts "eco: round $round, $markers router violations"
  if {$markers > 0} {
    error "eco: $markers router violations, see $dir/drc.rpt"
  }
}
check_driven_outputs $outputs
write_stage eco

if {$round > $round_limit} {
  read_extracted $dir {slow fast}
  report_slack $round
}
foreach {port value} $func_case_analysis {
  set_case_analysis $value [get_ports $port]
}
set captures [macro_captures]
set leads [lmap inst [macro_insts] {macro_lead $inst $captures}]
puts [format "eco: macro clock lead %.3f to %.3f ns at the slow corner" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells added"
foreach corner {slow fast} {
  file delete $dir/${top_module}_$corner.spef
}
