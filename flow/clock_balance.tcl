# Balance of clk_core on wires that are routed or globally routed. The tree builder balances its
# branches on estimated wires. These procedures walk the tree from the clock pin and delay whole branches
# that arrive early, as high up the tree as the latest register below them allows, by copies of the
# branch's own buffer ahead of it, and then trim each macro's lead by the buffers of its own feed.
# A stage sets balance_label (the prefix of its cells and messages) and balance_delay_suffix.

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
  set name ${::balance_label}_[incr ::balance_count]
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
  set fast_leads {}
  foreach inst [macro_insts] {
    if {[dict exists $::macro_feeds $inst]} {
      lappend leads [macro_lead $inst $captures]
      lappend fast_leads [macro_lead_early $inst $captures]
    }
  }
  set slow_setup [sta::worst_slack -max -scene slow]
  set fast_hold [sta::worst_slack -min -scene fast]
  func_mode 0
  puts [format "$::balance_label: round %d, clk_core slow %.3f to %.3f (%.3f), fast %.3f to %.3f (%.3f) ns" $round \
    $low $high [expr {$high - $low}] $fast_low $fast_high [expr {$fast_high - $fast_low}]]
  puts [format "$::balance_label: round %d, macro leads %.3f to %.3f ns, early %.3f to %.3f ns" $round \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::min {*}$fast_leads] \
    [tcl::mathfunc::max {*}$fast_leads]]
  puts [format "$::balance_label: round %d, slow setup WNS %.3f, fast hold WNS %.3f ns" $round $slow_setup $fast_hold]
  return [list $low $high]
}

# the macros fed from clk_core's tree, with their own buffer
proc find_macro_feeds {} {
  set ::macro_feeds {}
  array unset ::tree_children
  array unset ::tree_registers
  walk_tree [port_net clk_core]
  foreach inst [macro_insts] {
    set net [[$inst findITerm [lindex $::macro_clock_pins 0]] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_macro_* [$driver getName]]} {
      error "[plain_name $inst] is not fed by a macro clock buffer"
    }
    set root [[tree_input $driver] getNet]
    while {[set up [$root getFirstOutput]] ne "NULL" && [string match clkbuf_macro_* [[$up getInst] getName]]} {
      set root [[tree_input [$up getInst]] getNet]
    }
    if {[info exists ::tree_children($root)]} {
      dict set ::macro_feeds $inst $driver
    }
  }
  puts "$::balance_label: [dict size $::macro_feeds] macros on clk_core's tree"
}

# A lead outside the tree's window at the slow corner, or too short at the fast corner, gets a delay
# buffer ahead of the macro's own buffer, or loses one, or a buffer of its own of another strength.
# Delay buffers slow down more at the slow corner than the captures' branch does, so a lead that sits
# low in the slow window can fall out of the fast one. Each change is read from the timing graph, and
# the one that leaves the lead least outside both windows, and then nearest the slow window's centre,
# is kept if it improves on the lead as it stands.
# early arrivals, which in a session of both corners are the fast corner's
proc macro_lead_early {inst captures} {
  set pins [dict get $captures [regsub {\.[^.]+$} [plain_name $inst] {}]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  set clock [get_pins [[$inst findITerm [lindex $::macro_clock_pins 0]] getName]]
  return [expr {$sum / [llength $pins] - [get_property $clock arrival_min_rise]}]
}

proc lead_now {inst} {
  return [list [macro_lead $inst $::captures] [macro_lead_early $inst $::captures]]
}

# how far a lead lies outside the slow corner's window and outside the fast corner's, in ns
proc lead_excess {lead} {
  lassign $lead slow fast
  lassign $::macro_clock_lead_tree low high
  set fast_low [expr {[lindex $::macro_clock_lead_fast 0] + [lindex $::macro_clock_lead_fast_room 0]}]
  set fast_high [expr {[lindex $::macro_clock_lead_fast 1] - [lindex $::macro_clock_lead_fast_room 1]}]
  return [list [expr {max(0.0, $low - $slow) + max(0.0, $slow - $high)}] \
    [expr {max(0.0, $fast_low - $fast) + max(0.0, $fast - $fast_high)}]]
}

proc lead_cost {lead} {
  lassign $lead slow fast
  lassign $::macro_clock_lead_tree low high
  return [list [tcl::mathop::+ {*}[lead_excess $lead]] [expr {abs($slow - ($low + $high) / 2)}]]
}

proc better {a b} {
  return [expr {[lindex $a 0] < [lindex $b 0] - 1e-4
                || (abs([lindex $a 0] - [lindex $b 0]) <= 1e-4 && [lindex $a 1] < [lindex $b 1] - 1e-4)}]
}

proc resize_macro_buffer {buffer master} {
  $buffer setDoNotTouch 0
  $buffer swapMaster [[ord::get_db] findMaster $master]
  $buffer setDoNotTouch 1
}

# The masters of a macro's feed: its own buffer, then the delay buffers ahead of it, nearest first.
proc feed_masters {buffer} {
  set masters [list [[$buffer getMaster] getName]]
  set up [[[$buffer findITerm A] getNet] getFirstOutput]
  while {$up ne "NULL" && [string match [$buffer getName]_delay* [[$up getInst] getName]]} {
    lappend masters [[[$up getInst] getMaster] getName]
    set up [[[[$up getInst] findITerm A] getNet] getFirstOutput]
  }
  return $masters
}

# The lead's cost as each round found it, by macro and feed. A new delay buffer's routed wires can
# move a lead by more than its estimate (run 014: a delay estimated to bring a lead to 0.339 ns gave
# 0.299 ns routed, and the trim added and removed it by turns until the rounds ran out), so a change
# back to a feed whose measured lead was no better than the lead as it stands is not made.
array set ::measured_cost {}

proc tried_worse {inst masters cost} {
  set key [list $inst $masters]
  return [expr {[info exists ::measured_cost($key)] && ![better $::measured_cost($key) $cost]}]
}

proc trim_leads {} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  func_mode 1
  set ::captures [macro_captures]
  set changed 0
  dict for {inst buffer} $::macro_feeds {
    set lead [lead_now $inst]
    set cost [lead_cost $lead]
    set masters [feed_masters $buffer]
    set ::measured_cost([list $inst $masters]) $cost
    # A lead inside the fast window and within the balance's tolerance of the slow one is left as it
    # stands: the smallest change, a delay buffer, moved a routed lead by 0.09 to 0.13 ns, and a lead
    # 0.003 ns over the slow window's top came out under its bottom once a delay was added (run 014).
    lassign [lead_excess $lead] slow_excess fast_excess
    if {$fast_excess == 0.0 && $slow_excess <= $::balance_tolerance} {
      continue
    }
    # the changes that can be tried and undone: a delay buffer of each strength more, the nearest one
    # less, and the macro's own buffer one size up or down
    set best {}
    foreach master $sizes {
      set rewired $::rewired
      add_macro_delay $buffer $master $::balance_delay_suffix
      set trial [lead_now $inst]
      remove_macro_delay $buffer
      set ::rewired $rewired
      if {[tried_worse $inst [linsert $masters 1 $master] $cost]} {
        continue
      }
      if {[better [lead_cost $trial] $cost] && ($best eq "" || [better [lead_cost $trial] [lindex $best 0]])} {
        set best [list [lead_cost $trial] add $master $trial]
      }
    }
    set up [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$up ne "NULL" && [string match [$buffer getName]_delay* [[$up getInst] getName]]} {
      # tried by feeding the buffer past the delay, which stays in place with its routed nets
      set name [[$up getInst] getName]
      set input [$buffer findITerm A]
      set delay_net [$input getNet]
      $buffer setDoNotTouch 0
      $input disconnect
      $input connect [[[$up getInst] findITerm A] getNet]
      set trial [lead_now $inst]
      $input disconnect
      $input connect $delay_net
      $buffer setDoNotTouch 1
      if {![tried_worse $inst [lreplace $masters 1 1] $cost]
          && [better [lead_cost $trial] $cost] && ($best eq "" || [better [lead_cost $trial] [lindex $best 0]])} {
        set best [list [lead_cost $trial] remove $name $trial]
      }
    }
    set old [[$buffer getMaster] getName]
    set index [lsearch -exact $sizes $old]
    foreach step {1 -1} {
      set master [lindex $sizes [expr {$index + $step}]]
      if {$index < 0 || $master eq ""} {
        continue
      }
      resize_macro_buffer $buffer $master
      set trial [lead_now $inst]
      resize_macro_buffer $buffer $old
      if {[tried_worse $inst [lreplace $masters 0 0 $master] $cost]} {
        continue
      }
      if {[better [lead_cost $trial] $cost] && ($best eq "" || [better [lead_cost $trial] [lindex $best 0]])} {
        set best [list [lead_cost $trial] resize $master $trial]
      }
    }
    if {$best eq ""} {
      puts [format "$::balance_label: %s lead %.3f / %.3f ns, no change brings it closer" [plain_name $inst] {*}$lead]
      continue
    }
    lassign $best -> action what after
    switch $action {
      add {
        set delay [add_macro_delay $buffer $what $::balance_delay_suffix]
        set done "[$delay getName] ($what) added"
      }
      remove {
        remove_macro_delay $buffer
        set done "$what removed"
      }
      resize {
        resize_macro_buffer $buffer $what
        set done "buffer $what"
      }
    }
    puts [format "$::balance_label: %s lead %.3f / %.3f ns (slow / fast), %s, %.3f / %.3f ns" [plain_name $inst] \
      {*}$lead $done {*}$after]
    incr changed
  }
  func_mode 0
  return $changed
}

# The tree's own cells stay where they stand while the new and resized ones are legalized, because a
# clock buffer that moves changes its branch's delay after it was measured.
proc legalize_around_tree {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {([is_clock_buffer $inst] || [is_clock_gate $inst]) && [dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Rounds: MEASURE times the tree, early branches are delayed and the macro leads trimmed, and ROUTE
# routes the changed nets. They end when nothing changes.
proc balance_clock_tree {measure route report_file} {
  find_macro_feeds
  set report [open $report_file w]
  set ::rewired {}
  set high_target {}
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    $measure
    lassign [report_round $round] low high
    if {$high_target eq ""} {
      set high_target [expr {$high + $::balance_tolerance}]
    }
    set low_target [expr {$high_target - $::balance_tolerance - $::balance_spread_aim}]
    global_route -start_incremental
    set snapshot [layout_snapshot]
    set branches 0
    if {$high - $low > $::balance_spread_aim + $::balance_tolerance} {
      func_mode 1
      set branches [balance_branches [port_net clk_core] 0.0 $low_target $high_target $report $round]
      func_mode 0
    }
    puts "$::balance_label: round $round, $branches branches delayed"
    set trimmed [trim_leads]
    # a round that changes nothing ends the balance, once no net differs from the snapshot
    if {$branches == 0 && $trimmed == 0} {
      set nets [touched_nets $snapshot]
      if {[llength $nets] == 0} {
        global_route -end_incremental
        break
      }
      error "$::balance_label: round $round changed nothing, but [llength $nets] nets differ, [[lindex $nets 0] getName] first"
    }
    legalize_around_tree [lindex $snapshot 0]
    check_placement -verbose
    $route $snapshot $round
  }
  close $report
  if {$round > $::balance_rounds} {
    $measure
    report_round $round
  }
}
