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

# macro clock lead on extracted wires
# The tree's branches move apart by up to 0.2 ns once routed. A macro whose lead has left the window is
# trimmed first by the strength of its own buffer and by delay buffers ahead of it, and only then fed
# from another tap nearby, since a long new wire is what the estimates foretell worst. Each choice is
# timed before it is made, and taken back after the next route if the extracted lead came out worse.
foreach {port value} $func_case_analysis {
  set_case_analysis $value [get_ports $port]
}
set block [ord::get_db_block]
set captures [macro_captures]
set outputs [driven_outputs]
lassign $macro_clock_lead low high
set lead_aim [expr {($low + $high) / 2}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc input_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_macro_cell {inst} {
  return [string match clkbuf_macro_* [$inst getName]]
}

# the macro's own cells from the tap down: delay buffers, then its buffer
proc macro_chain {inst} {
  set net [[$inst findITerm [lindex $::macro_clock_pins 0]] getNet]
  set chain {}
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_macro_cell [$driver getInst]]} {
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $chain]} {
    error "no clock buffer of its own at [plain_name $inst]"
  }
  return $chain
}

# a chain's state: its tap, its buffer's master and the number of delay buffers
proc chain_state {inst} {
  set chain [macro_chain $inst]
  return [list [[[lindex $chain 0] findITerm A] getNet] [[[lindex $chain end] getMaster] getName] \
    [expr {[llength $chain] - 1}]]
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch 1
}

# delay buffers are numbered on from the highest number in the design
set delay_index 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_macro_[0-9]+_delay([0-9]+)$} [$inst getName] -> index]} {
    set delay_index [expr {max($delay_index, $index)}]
  }
}

# the first cell of the chain moves to the tap, so that no delay buffer is left behind
proc set_chain_state {inst state} {
  lassign $state tap master delays
  set block [ord::get_db_block]
  set chain [macro_chain $inst]
  set buffer [lindex $chain end]
  while {[llength $chain] - 1 > $delays} {
    set chain [lassign $chain first]
    set net [[$first findITerm X] getNet]
    reconnect [[lindex $chain 0] findITerm A] [[$first findITerm A] getNet]
    $first setDoNotTouch 0
    odb::dbInst_destroy $first
    odb::dbNet_destroy $net
  }
  while {[llength $chain] - 1 < $delays} {
    set first [lindex $chain 0]
    set name [$buffer getName]_delay[incr ::delay_index]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_delay_buffer] $name]
    $delay setLocation {*}[$first getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect [[$first findITerm A] getNet]
    [$delay findITerm X] connect $net
    $delay setDoNotTouch 1
    reconnect [$first findITerm A] $net
    set chain [linsert $chain 0 $delay]
  }
  if {[[[lindex $chain 0] findITerm A] getNet] ne $tap} {
    reconnect [[lindex $chain 0] findITerm A] $tap
  }
  if {[[$buffer getMaster] getName] ne $master} {
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $master]
    $buffer setDoNotTouch 1
  }
}

proc chain_nets {inst} {
  set nets {}
  foreach cell [macro_chain $inst] {
    lappend nets [[$cell findITerm A] getNet] [[$cell findITerm X] getNet]
  }
  return $nets
}

# ungated tree nets of clk_core with a free slot; the spare leaf and the macros' own nets are no taps
proc free_taps {} {
  set spare [[[[ord::get_db_block] findInst $::spare_leaf_name] findITerm X] getNet]
  set queue [list [port_net clk_core]]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set macro 0
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [is_macro_cell $inst]} {
        set macro 1
      } elseif {[[$inst getMaster] getName] in $::clock_buffers} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
    if {!$macro && [$net getFirstOutput] ne "NULL" && $net ne $spare
        && ![string match clknet_*macro_* [$net getName]] && [llength [input_loads $net]] < $::clock_leaf_fanout} {
      lappend found $net
    }
  }
  return $found
}

# arrivals at the other loads of a tap, which a new load must not delay much
proc tap_arrivals {tap} {
  set arrivals {}
  foreach iterm [input_loads $tap] {
    if {![is_macro_cell [$iterm getInst]]} {
      lappend arrivals [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
  }
  return $arrivals
}

proc tap_shift {tap before} {
  set shift 0.0
  foreach old $before new [tap_arrivals $tap] {
    if {$old ne "" && $new ne ""} {
      set shift [expr {max($shift, $new - $old)}]
    }
  }
  return $shift
}

# Each state is timed as a trial. The extracted lead is shifted by the change that the trial shows
# against the same nets timed again after it, since the trial's wires are estimates. Sizes and delay
# buffers on the present tap come first, then taps nearby.
proc choose_state {inst lead tried} {
  lassign $::macro_clock_lead low high
  set current [chain_state $inst]
  lassign $current tap master delays
  set place [center [lindex [macro_chain $inst] 0]]
  set trials {}
  foreach size $::clock_buffers {
    for {set count 0} {$count <= $::macro_delay_limit} {incr count} {
      lappend trials [list $tap $size $count] 0
    }
  }
  set clock [get_pins [[$inst findITerm [lindex $::macro_clock_pins 0]] getName]]
  set capture [expr {$lead + [get_property $clock arrival_max_rise]}]
  set first [lindex [macro_chain $inst] 0]
  set delay [expr {[get_property $clock arrival_max_rise] - [get_property [get_pins [[$first findITerm A] getName]] arrival_max_rise]}]
  set taps {}
  foreach net [free_taps] {
    set gap [distance [center [[$net getFirstOutput] getInst]] $place]
    set guess [expr {$capture - [get_property [get_pins [[$net getFirstOutput] getName]] arrival_max_rise] - $delay \
      - $::macro_wire_delay * $gap}]
    if {$net ne $tap && $gap <= $::macro_retap_radius && $guess > $low - 0.15 && $guess < $high + 0.15} {
      lappend taps [list [expr {abs($guess - $::lead_aim) * 2000.0 + $gap}] $net $gap]
    }
  }
  foreach candidate [lrange [lsort -real -index 0 $taps] 0 [expr {$::macro_retap_trials - 1}]] {
    lassign $candidate cost net gap
    lappend trials [list $net $master $delays] $gap
  }
  set best [list [lead_cost $lead] $current $lead]
  foreach {state gap} $trials {
    if {$state eq $current || $state in $tried} {
      continue
    }
    set before [tap_arrivals [lindex $state 0]]
    set_chain_state $inst $state
    set trial [macro_lead $inst $::captures]
    set shift [tap_shift [lindex $state 0] $before]
    set_chain_state $inst $current
    set foreseen [expr {$lead + $trial - [macro_lead $inst $::captures]}]
    if {$shift > $::macro_tap_shift} {
      continue
    }
    set cost [lead_cost $foreseen]
    if {[lindex $state 0] ne $tap} {
      set cost [expr {$cost + $::macro_retap_cost + $gap}]
    }
    if {$cost < [lindex $best 0]} {
      set best [list $cost $state $foreseen]
    }
  }
  return [lrange $best 1 end]
}

# a lead outside the inner band costs more than any size or tap
proc lead_cost {lead} {
  lassign $::macro_clock_lead low high
  set cost [expr {abs($lead - $::lead_aim) * 2000.0}]
  if {$lead < $low + $::macro_lead_guard || $lead > $high - $::macro_lead_guard} {
    set cost [expr {$cost + 1000.0}]
  }
  return $cost
}

proc state_text {state} {
  lassign $state tap master delays
  return "[$tap getName] $master $delays"
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set tried {}
set pending {}
for {set round 1} {$round <= $macro_lead_rounds} {incr round} {
  read_extracted $dir slow
  set changes {}

  # changes of the last round that left the lead worse are taken back
  dict for {inst previous} $pending {
    lassign $previous state old_lead
    set lead [macro_lead $inst $captures]
    puts [format "route: %s lead %.3f ns, was %.3f" [plain_name $inst] $lead $old_lead]
    if {abs($lead - $lead_aim) > abs($old_lead - $lead_aim) + 0.005} {
      puts "route: [plain_name $inst] back to [state_text $state]"
      dict lappend tried $inst [chain_state $inst]
      lappend changes $inst $state
    }
  }
  set pending {}

  if {$round < $macro_lead_rounds} {
    set leads {}
    foreach inst [macro_insts] {
      dict set leads $inst [macro_lead $inst $captures]
    }
    dict for {inst lead} $leads {
      if {($lead >= $low + 0.01 && $lead <= $high - 0.01) || [dict exists $changes $inst]} {
        continue
      }
      set known [expr {[dict exists $tried $inst] ? [dict get $tried $inst] : {}}]
      lassign [choose_state $inst $lead $known] state foreseen
      if {$state eq [chain_state $inst]} {
        puts [format "route: %s lead %.3f ns, no change fits better" [plain_name $inst] $lead]
        continue
      }
      puts [format "route: %s lead %.3f ns, %s for %s, %.3f ns foreseen" [plain_name $inst] $lead \
        [state_text $state] [state_text [chain_state $inst]] $foreseen]
      dict set pending $inst [list [chain_state $inst] $lead]
      lappend changes $inst $state
    }
  }
  if {![llength $changes]} {
    break
  }

  global_route -start_incremental
  set snapshot [layout_snapshot]
  set names {}
  foreach {inst state} $changes {
    lappend names {*}[lmap net [chain_nets $inst] {$net getName}]
    set_chain_state $inst $state
    lappend names {*}[lmap net [chain_nets $inst] {$net getName}]
  }
  detailed_placement
  lappend names {*}[lmap net [touched_nets $snapshot] {$net getName}]
  set nets {}
  foreach name [lsort -unique $names] {
    if {[set net [$block findNet $name]] ne "NULL"} {
      lappend nets $net
    }
  }
  destroy_wires $nets
  global_route -end_incremental
  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -verbose 1
  check_placement -verbose
  write_stage route
}
check_driven_outputs $outputs

set leads [lmap inst [macro_insts] {macro_lead $inst $captures}]
puts [format "route: macro clock lead %.3f to %.3f ns at the slow corner" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
foreach corner {slow fast} {
  file delete $dir/${top_module}_$corner.spef
}
