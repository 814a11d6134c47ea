source [file join [file dirname [info script]] common.tcl]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_stage resize
read_sdc $::env(FLOW_SDC)
set_wire_values {slow fast}
set_dont_use $dont_use_cells
set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dir [stage_dir cts]

proc late_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# macro clock pins
# They leave the tree while it is built and join it afterwards at an earlier point, ahead of their
# capture flip-flops, because the tree builder would balance them with the registers.
set macro_clocks {}
set macro_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] != 1} {
      error "[plain_name $inst]/$pin is not on a clock port's net"
    }
    dict lappend macro_clocks $inst $iterm
    dict set macro_roots $inst [[lindex [$net getBTerms] 0] getName]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_clocks] macros taken off the tree"

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_leaf_fanout {*}$clock_tree_options
estimate_parasitics -placement

# scan chains by clock leaf
# A hop between two leaves needs hold cells wherever the capturing leaf is the later one, while a hop
# inside a leaf needs none (run 012). Each chain therefore takes all flip-flops of a leaf in a row, where
# the chain as stitched first reaches the leaf, which adds a tenth to the chain's wire. The chain keeps
# its members, its first and last flip-flops and so its ports, and the ends that stitching kept off
# synchronizers.
proc read_chains {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set chains {}
  foreach block [regexp -all -inline {chain \d+ \S+ \d+\n[^\n]+(?:\n[^\n]+)*} $text] {
    set lines [split $block \n]
    lassign [lindex $lines 0] word index root count
    set names [lrange $lines 1 end]
    if {[llength $names] != $count} {
      error "chain $index of $path lists [llength $names] flip-flops, not $count"
    }
    lappend chains [list $index $root $names]
  }
  if {[llength $chains] != $::scan_chain_count} {
    error "$path lists [llength $chains] chains, not $::scan_chain_count"
  }
  return $chains
}

proc leaf_order {insts} {
  set first [[[lindex $insts 0] findITerm CLK] getNet]
  set last [[[lindex $insts end] findITerm CLK] getNet]
  set groups [dict create $first {}]
  foreach inst [lrange $insts 1 end-1] {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set tail {}
  if {$last ne $first && [dict exists $groups $last]} {
    set tail [dict get $groups $last]
    dict unset groups $last
  }
  set order [list [lindex $insts 0]]
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  return [concat $order $tail [list [lindex $insts end]]]
}

# repair buffers that fed a scan input alone go with it
proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [loads $net]] > 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return [expr {1 + [remove_unloaded_buffers $input]}]
}

set chains [read_chains $build_dir/place/scan_chains.txt]
set list_file [open $dir/scan_chains.txt w]
set hops_before 0
set hops_after 0
set removed 0
foreach item $chains {
  lassign $item index root names
  set insts {}
  foreach name $names {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "no flip-flop $name of chain $index"
    }
    lappend insts $inst
  }
  set order [leaf_order $insts]
  foreach list [list $insts $order] count {hops_before hops_after} {
    foreach a [lrange $list 0 end-1] b [lrange $list 1 end] {
      if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
        incr $count
      }
    }
  }
  set previous [[[lindex $insts 0] findITerm SCD] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr removed [remove_unloaded_buffers $old]
    }
    set previous [[$inst findITerm Q] getNet]
  }
  puts $list_file "chain $index $root [llength $order]"
  foreach inst $order {
    puts $list_file [plain_name $inst]
  }
  puts $list_file ""
}
close $list_file
puts "cts: scan hops between leaves $hops_before before, $hops_after after; $removed buffers removed"

# clock gates drive subtrees of their own
set gates 0
set gate_loads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_cells} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  incr gates
  set gate_loads [expr {max($gate_loads, [llength [loads $net]])}]
}
puts "cts: $gates clock gates, at most $gate_loads loads on a gate's output"

# spare leaf
# An ungated leaf of clk_core with free slots, between the power stage and the register block, is
# renamed and kept for the flip-flops of a later change.
set sum_x 0.0
set sum_y 0.0
foreach module $spare_leaf_modules {
  set count 0
  set x 0.0
  set y 0.0
  foreach inst [$block getInsts] {
    if {[string first $module. [plain_name $inst]] == 0 && ![[$inst getMaster] isBlock]} {
      lassign [center $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cells in $module"
  }
  set sum_x [expr {$sum_x + $x / $count}]
  set sum_y [expr {$sum_y + $y / $count}]
}
set spare_target [list [expr {$sum_x / [llength $spare_leaf_modules]}] [expr {$sum_y / [llength $spare_leaf_modules]}]]
set core_tree [tree_nets clk_core]
set spare {}
foreach net $core_tree {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_leaf $net] || [llength [loads $net]] > $clock_leaf_fanout - $spare_leaf_slots} {
    continue
  }
  set gap [distance [center [$driver getInst]] $spare_target]
  if {$spare eq "" || $gap < [lindex $spare 0]} {
    set spare [list $gap $driver]
  }
}
if {$spare eq ""} {
  error "no leaf of clk_core with $spare_leaf_slots free slots"
}
set spare_buffer [[lindex $spare 1] getInst]
set spare_net [[lindex $spare 1] getNet]
puts [format "cts: spare leaf %s (%s) renamed %s, at %.1f %.1f um, %d of %d sinks, %.0f um from %.1f %.1f" \
  [$spare_buffer getName] [[$spare_buffer getMaster] getName] $spare_leaf_name {*}[center $spare_buffer] \
  [llength [loads $spare_net]] $clock_leaf_fanout [lindex $spare 0] {*}$spare_target]
$spare_buffer rename $spare_leaf_name
$spare_buffer setDoNotTouch 1

# capture flip-flops of each macro, by the register name inside its wrapper
set captures {}
foreach inst [$block getInsts] {
  if {[regexp "^(.*)\\.$macro_capture_register\\\[\[0-9\]+\\\]" [plain_name $inst] -> wrapper]} {
    dict lappend captures $wrapper [$inst findITerm CLK]
  }
}

proc capture_arrival {inst} {
  set wrapper [regsub {\.[^.]+$} [plain_name $inst] {}]
  if {![dict exists $::captures $wrapper]} {
    error "no $::macro_capture_register flip-flops beside [plain_name $inst]"
  }
  set pins [dict get $::captures $wrapper]
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc macro_lead {inst} {
  return [expr {[capture_arrival $inst] - [late_arrival [lindex [dict get $::macro_clocks $inst] 0]]}]
}

# macro clocks
# Each macro's clock pins hang from a buffer of their own, fed from the tree net above its capture
# flip-flops that lies closest to the lead's centre ahead of them. Macro and captures then share the
# branch down to that net, so later changes to the tree above it move both alike.
set lead_aim [expr {([lindex $macro_clock_lead_tree 0] + [lindex $macro_clock_lead_tree 1]) / 2}]

proc capture_branch {inst} {
  set wrapper [regsub {\.[^.]+$} [plain_name $inst] {}]
  set common {}
  foreach iterm [dict get $::captures $wrapper] {
    set chain {}
    set net [$iterm getNet]
    while {1} {
      lappend chain $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$common eq ""} {
      set common $chain
    } else {
      set common [lmap net $common {expr {$net in $chain ? $net : [continue]}}]
    }
  }
  return $common
}

set index 0
set macro_buffers {}
dict for {inst iterms} $macro_clocks {
  set place [center [lindex $iterms 0]]
  if {[dict get $macro_roots $inst] eq "clk_core"} {
    set capture [capture_arrival $inst]
    set feed {}
    foreach net [capture_branch $inst] {
      if {[$net getFirstOutput] eq "NULL" || [llength [loads $net]] >= $clock_leaf_fanout} {
        continue
      }
      set error [expr {abs($capture - [late_arrival [$net getFirstOutput]] - $macro_buffer_delay - $lead_aim)}]
      if {$feed eq "" || $error < [lindex $feed 0]} {
        set feed [list $error $net]
      }
    }
    if {$feed eq ""} {
      error "no tree net with a free slot above the captures of [plain_name $inst]"
    }
    set feed [lindex $feed 1]
  } else {
    set feed [port_net [dict get $macro_roots $inst]]
  }
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkbuf_macro_$index]
  $buffer setLocation [dbu [lindex $place 0]] [dbu [lindex $place 1]]
  $buffer setPlacementStatus PLACED
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [distance [center [$driver getInst]] $place] > $macro_tap_distance} {
    set tap_net [odb::dbNet_create $block clknet_macro_${index}_tap]
    $tap_net setSigType CLOCK
    set tap [odb::dbInst_create $block [$db findMaster $macro_tap_buffer] clkbuf_macro_${index}_tap]
    $tap setLocation {*}[[$driver getInst] getLocation]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $feed
    [$tap findITerm X] connect $tap_net
    $tap setDoNotTouch 1
    puts [format "cts: %s fed through %s beside %s, %.0f um away" [plain_name $inst] [$tap getName] \
      [[$driver getInst] getName] [distance [center [$driver getInst]] $place]]
    set feed $tap_net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $buffer setDoNotTouch 1
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set macro_buffers $inst $buffer
  puts "cts: [plain_name $inst] fed from [$feed getName]"
  incr index
}
detailed_placement
estimate_parasitics -placement

# a lead that the taps leave outside the window is trimmed by the strength of the macro's own buffer
proc size_macro_buffers {} {
  lassign $::macro_clock_lead_tree low high
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 1} {$round <= 20} {incr round} {
    set resized 0
    dict for {inst buffer} $::macro_buffers {
      set lead [macro_lead $inst]
      set index [lsearch -exact $sizes [[$buffer getMaster] getName]]
      if {$lead > $high && $index == 0} {
        set delay [add_macro_delay $buffer sg13g2_buf_1 delay]
        puts "cts: [plain_name $inst] gets [$delay getName] ahead of its buffer"
        incr resized
        continue
      } elseif {$lead > $high && $index > 0} {
        incr index -1
      } elseif {$lead < $low && $index < [llength $sizes] - 1} {
        incr index
      } elseif {$lead < $low && [set removed [remove_macro_delay $buffer]] ne ""} {
        puts "cts: [plain_name $inst] loses $removed"
        incr resized
        continue
      } else {
        continue
      }
      $buffer setDoNotTouch 0
      $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
      $buffer setDoNotTouch 1
      puts "cts: [plain_name $inst] lead [format %.3f $lead] ns, buffer [lindex $sizes $index]"
      incr resized
    }
    puts "cts: macro buffer round $round resized $resized"
    if {$resized == 0} {
      return
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# the lead is judged in the functional mode, where scan_en closes the gates' test path
proc trim_macro_leads {} {
  foreach {port value} $::func_case_analysis {
    set_case_analysis $value [get_ports $port]
  }
  size_macro_buffers
  foreach {port value} $::func_case_analysis {
    unset_case_analysis [get_ports $port]
  }
}

# port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# hold waits for the routed, balanced tree (eco stage)
repair_timing -setup -setup_margin $setup_margin
trim_macro_leads
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage cts

# reports in the functional mode
foreach {port value} $func_case_analysis {
  set_case_analysis $value [get_ports $port]
}
estimate_parasitics -placement

set file [open $dir/macro_clocks.rpt w]
puts $file [format "%-48s %-16s %-22s %8s %8s" macro buffer tap capture lead]
dict for {inst buffer} $macro_buffers {
  set tap [[$buffer findITerm A] getNet]
  puts $file [format "%-48s %-16s %-22s %8.3f %8.3f" [plain_name $inst] [$buffer getName] [$tap getName] \
    [capture_arrival $inst] [macro_lead $inst]]
}
close $file
set leads [lmap inst [dict keys $macro_buffers] {macro_lead $inst}]
puts [format "cts: macro clock lead %.3f to %.3f ns at the slow corner" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
if {[tcl::mathfunc::min {*}$leads] < [lindex $macro_clock_lead 0] || [tcl::mathfunc::max {*}$leads] > [lindex $macro_clock_lead 1]} {
  if {![lead_miss_listed]} {
    error "cts: a macro clock lead is outside $macro_clock_lead ns, see $dir/macro_clocks.rpt"
  }
  puts "cts: a macro clock lead is outside $macro_clock_lead ns, listed as pending"
}

# register clock arrivals, slow late and fast early, macros and clock gates left out
foreach clock {clk_core pclk} {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master in $clock_cells || [string match RM_* $master]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  puts [format "cts: %s %d registers, slow %.3f to %.3f ns, fast %.3f to %.3f ns" $clock [llength $late] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

report_cts -out_file $dir/cts.rpt
set report $dir/timing.rpt
foreach corner {slow fast} {
  puts [format "cts: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_clock_skew -scenes slow > $report
report_clock_skew -scenes fast >> $report
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_clock_skew -scenes slow
report_clock_latency -scenes slow
report_design_area
