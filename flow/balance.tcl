source [file join [file dirname [info script]] common.tcl]

# Balance of clk_core on the routed wires.
# The tree builder balances its branches on estimated wires, and on the routed layout their mean
# arrivals lay 0.6 ns apart at the slow corner while each leaf spanned at most 0.018 ns (runs 008 and
# 010). This stage reads the extracted wires, walks the tree from the clock pin and delays whole
# branches that arrive early, as high up the tree as the latest register below them allows, by
# copies of the branch's own buffer ahead of it. It then trims each macro's lead by the buffers of
# its own feed. Every round routes the changed nets and extracts again.

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_stage route
set ::env(MIN_ROUTING_LAYER) $min_signal_layer
set ::env(MAX_ROUTING_LAYER) $max_signal_layer
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set db [ord::get_db]
set block [ord::get_db_block]
set dir [stage_dir balance]
set outputs [driven_outputs]
set start_cells [llength [$block getInsts]]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc func_mode {on} {
  foreach {port value} $::func_case_analysis {
    if {$on} {
      set_case_analysis $value [get_ports $port]
    } else {
      unset_case_analysis [get_ports $port]
    }
  }
}

proc is_clock_buffer {inst} {
  return [expr {[[$inst getMaster] getName] in $::clock_buffers}]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] in $::clock_cells}]
}

# the cell's pin that the tree drives, and its output net
proc tree_input {inst} {
  if {[is_clock_buffer $inst]} {
    return [$inst findITerm A]
  }
  return [$inst findITerm CLK]
}

proc tree_output {inst} {
  if {[is_clock_buffer $inst]} {
    return [[$inst findITerm X] getNet]
  }
  return [[$inst findITerm GCLK] getNet]
}

# the tree below a net: for each net, its child cells (buffers and gates) and its registers' clock pins
proc walk_tree {net} {
  set ::tree_children($net) {}
  set ::tree_registers($net) {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {([is_clock_buffer $inst] && [[$iterm getMTerm] getName] eq "A")
        || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
      set out [tree_output $inst]
      if {$out ne "NULL"} {
        lappend ::tree_children($net) $inst
        walk_tree $out
      }
    } elseif {[$master isSequential]} {
      lappend ::tree_registers($net) [get_pins [$iterm getName]]
    }
  }
}

# latest and earliest late arrival at the slow corner below each net; nets with no register get none
proc span_tree {net} {
  set low {}
  set high {}
  foreach pin $::tree_registers($net) {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend low $arrival
    lappend high $arrival
  }
  foreach inst $::tree_children($net) {
    set child [tree_output $inst]
    set span [span_tree $child]
    if {[llength $span]} {
      lappend low [lindex $span 0]
      lappend high [lindex $span 1]
    }
  }
  if {[llength $low] == 0} {
    set ::tree_span($net) {}
    return {}
  }
  set ::tree_span($net) [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
  return $::tree_span($net)
}

# Delay buffers go between a tree cell's input and the net that feeds it, one at a time, each a copy of
# the cell where it is a buffer, so that the net above sees the same load. The delay that each adds
# is read from the timing graph at once, before the wires are routed.
proc stage_master {inst} {
  if {[is_clock_buffer $inst]} {
    return [[$inst getMaster] getName]
  }
  return $::balance_buffer
}

proc tree_arrival {inst} {
  return [get_property [get_pins [[tree_input $inst] getName]] arrival_max_rise]
}

proc add_stage {inst} {
  set input [tree_input $inst]
  set feed [$input getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  set name balance_[incr ::balance_count]
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [stage_master $inst]] $name]
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] clknet_$name]
  $net setSigType CLOCK
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $net
  $input connect $net
  $inst setDoNotTouch $keep
  return $cell
}

proc remove_stage {inst cell} {
  set input [tree_input $inst]
  set net [$input getNet]
  set feed [[$cell findITerm A] getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $feed
  $inst setDoNotTouch $keep
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# a chain that adds as much of WANT as the room allows, never more than ROOM; returns the delay added
proc insert_delay {inst want room} {
  set before [tree_arrival $inst]
  set added 0.0
  set cells {}
  while {$added < $want - $::balance_tolerance} {
    set cell [add_stage $inst]
    set delay [expr {[tree_arrival $inst] - $before}]
    if {$delay > $room} {
      remove_stage $inst $cell
      break
    }
    lappend cells $cell
    set added $delay
    if {[llength $cells] >= 8} {
      break
    }
  }
  return [list [llength $cells] $added]
}
set balance_count 0

# top-down: a branch whose earliest register lies before the window is delayed as a whole, by as
# much as its latest register allows, before its own branches are looked at
proc balance_branches {net shift low_target high_target report round} {
  set count 0
  foreach inst $::tree_children($net) {
    set child [tree_output $inst]
    if {![llength $::tree_span($child)]} {
      continue
    }
    lassign $::tree_span($child) low high
    set low [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    if {$low >= $low_target} {
      continue
    }
    set added 0.0
    if {$high_target - $high >= $::balance_tolerance} {
      lassign [insert_delay $inst [expr {$low_target - $low}] [expr {$high_target - $high}]] stages added
      if {$stages > 0} {
        puts $report [format "round %d  %-40s %-14s %.3f to %.3f ns  %d x %s  %+.3f ns" $round [plain_name $inst] \
          [[$inst getMaster] getName] $low $high $stages [stage_master $inst] $added]
        incr count
      }
    }
    incr count [balance_branches $child [expr {$shift + $added}] $low_target $high_target $report $round]
  }
  return $count
}

proc register_spread {} {
  func_mode 1
  set root [port_net clk_core]
  array unset ::tree_children
  array unset ::tree_registers
  array unset ::tree_span
  walk_tree $root
  set span [span_tree $root]
  set early {}
  foreach net [array names ::tree_registers] {
    foreach pin $::tree_registers($net) {
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  func_mode 0
  return [list {*}$span [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

proc report_round {round} {
  lassign [register_spread] low high fast_low fast_high
  func_mode 1
  set captures [macro_captures]
  set leads {}
  foreach inst [macro_insts] {
    if {[dict exists $::macro_feeds $inst]} {
      lappend leads [macro_lead $inst $captures]
    }
  }
  set slow_setup [sta::worst_slack -max -scene slow]
  set fast_hold [sta::worst_slack -min -scene fast]
  func_mode 0
  puts [format "balance: round %d, clk_core slow %.3f to %.3f (%.3f), fast %.3f to %.3f (%.3f) ns" $round \
    $low $high [expr {$high - $low}] $fast_low $fast_high [expr {$fast_high - $fast_low}]]
  puts [format "balance: round %d, macro leads %.3f to %.3f ns, slow setup WNS %.3f, fast hold WNS %.3f ns" $round \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $slow_setup $fast_hold]
  return [list $low $high]
}

# the macros fed from clk_core's tree, with their own buffer
set macro_feeds {}
array unset tree_children
array unset tree_registers
walk_tree [port_net clk_core]
foreach inst [macro_insts] {
  set net [[$inst findITerm [lindex $macro_clock_pins 0]] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match clkbuf_macro_* [$driver getName]]} {
    error "[plain_name $inst] is not fed by a macro clock buffer"
  }
  set root [[tree_input $driver] getNet]
  while {[set up [$root getFirstOutput]] ne "NULL" && [string match clkbuf_macro_* [[$up getInst] getName]]} {
    set root [[tree_input [$up getInst]] getNet]
  }
  if {[info exists tree_children($root)]} {
    dict set macro_feeds $inst $driver
  }
}
puts "balance: [dict size $macro_feeds] macros on clk_core's tree"

# A lead outside the tree's window gets a delay buffer ahead of the macro's own buffer, or loses one,
# or a stronger buffer of its own; each change is read from the timing graph and kept only where the
# lead then lies closer to the window's centre.
proc lead_now {inst} {
  return [macro_lead $inst $::captures]
}

proc add_macro_delay {buffer master} {
  set input [$buffer findITerm A]
  set tap [$input getNet]
  set name [$buffer getName]_delay_b[incr ::balance_count]
  set net [odb::dbNet_create [ord::get_db_block] clknet_$name]
  $net setSigType CLOCK
  set delay [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $net
  $buffer setDoNotTouch 1
  [$delay findITerm A] connect $tap
  [$delay findITerm X] connect $net
  $delay setDoNotTouch 1
  return $delay
}

proc remove_macro_delay {buffer} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  set delay [[$net getFirstOutput] getInst]
  set feed [[$delay findITerm A] getNet]
  # the feed keeps its pin count, so it is named for routing by hand
  dict set ::rewired [$feed getName] 1
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $feed
  $buffer setDoNotTouch 1
  $delay setDoNotTouch 0
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}

proc resize_macro_buffer {buffer master} {
  $buffer setDoNotTouch 0
  $buffer swapMaster [[ord::get_db] findMaster $master]
  $buffer setDoNotTouch 1
}

proc trim_leads {} {
  lassign $::macro_clock_lead_tree low high
  set aim [expr {($low + $high) / 2}]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  func_mode 1
  set ::captures [macro_captures]
  set changed 0
  dict for {inst buffer} $::macro_feeds {
    set lead [lead_now $inst]
    if {$lead >= $low && $lead <= $high} {
      continue
    }
    set error [expr {abs($lead - $aim)}]
    set done {}
    if {$lead > $high} {
      # every strength is tried, and the one that lands nearest the centre is kept
      set best {}
      foreach master $sizes {
        add_macro_delay $buffer $master
        set new [lead_now $inst]
        remove_macro_delay $buffer
        if {abs($new - $aim) < $error} {
          set best $master
          set error [expr {abs($new - $aim)}]
        }
      }
      if {$best ne ""} {
        set delay [add_macro_delay $buffer $best]
        set lead_after [lead_now $inst]
        set done "[$delay getName] ($best) added"
      }
    } else {
      set up [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$up ne "NULL" && [string match [$buffer getName]_delay* [[$up getInst] getName]]} {
        set name [[$up getInst] getName]
        set master [[[$up getInst] getMaster] getName]
        remove_macro_delay $buffer
        set new [lead_now $inst]
        if {abs($new - $aim) < $error} {
          set done "$name removed"
          set lead_after $new
        } else {
          set delay [add_macro_delay $buffer $master]
        }
      }
      if {$done eq ""} {
        set index [lsearch -exact $sizes [[$buffer getMaster] getName]]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
          set old [[$buffer getMaster] getName]
          resize_macro_buffer $buffer [lindex $sizes $index+1]
          set new [lead_now $inst]
          if {abs($new - $aim) < $error} {
            set done "buffer [lindex $sizes $index+1]"
            set lead_after $new
          } else {
            resize_macro_buffer $buffer $old
          }
        }
      }
    }
    if {$done eq ""} {
      puts [format "balance: %s lead %.3f ns, no change brings it closer" [plain_name $inst] $lead]
    } else {
      puts [format "balance: %s lead %.3f ns, %s, %.3f ns" [plain_name $inst] $lead $done $lead_after]
      incr changed
    }
  }
  func_mode 0
  return $changed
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
  puts "balance: round $round, [llength $nets] nets routed again"
  destroy_wires $nets
  global_route -end_incremental
  detailed_route -output_drc $::dir/drc.rpt -bottom_routing_layer $::min_signal_layer \
    -top_routing_layer $::max_signal_layer -droute_end_iter $::route_end_iteration -verbose 1
  set markers [count_markers $::dir/drc.rpt]
  puts "balance: round $round, $markers router violations"
  if {$markers > 0} {
    error "balance: $markers router violations, see $::dir/drc.rpt"
  }
}

set report [open $dir/balance.rpt w]
set rewired {}
set high_target {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  read_extracted $dir {slow fast}
  lassign [report_round $round] low high
  if {$high_target eq ""} {
    set high_target [expr {$high + $balance_tolerance}]
  }
  set low_target [expr {$high_target - $balance_tolerance - $balance_spread_aim}]
  global_route -start_incremental
  set snapshot [layout_snapshot]
  set branches 0
  if {$high - $low > $balance_spread_aim + $balance_tolerance} {
    func_mode 1
    set branches [balance_branches [port_net clk_core] 0.0 $low_target $high_target $report $round]
    func_mode 0
  }
  puts "balance: round $round, $branches branches delayed"
  set trimmed [trim_leads]
  if {$branches == 0 && $trimmed == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  check_placement -verbose
  route_changes $snapshot $round
}
close $report
if {$round > $balance_rounds} {
  read_extracted $dir {slow fast}
  report_round $round
}
check_driven_outputs $outputs
write_stage balance
puts "balance: [expr {[llength [$block getInsts]] - $start_cells}] cells added"
foreach corner {slow fast} {
  file delete $dir/${top_module}_$corner.spef
}
