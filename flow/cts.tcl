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
set ::env(MIN_ROUTING_LAYER) $min_signal_layer
set ::env(MAX_ROUTING_LAYER) $max_signal_layer
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set clock_tree_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dir [stage_dir cts]

proc center {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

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

# upper levels of clk_core
# A trunk runs from the west pin to the core's centre, and an H-tree of four levels feeds the roots of a
# 4 x 4 grid of tiles from there. Every branch of one level has the same length and the same repeaters,
# so the tile roots are balanced by construction, and the tree builder makes only the leaves below them.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# a point inside a macro or its halo moves to the nearest free edge
proc free_point {x y} {
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $::macro_halo - 2.0}]
    set y0 [expr {[microns [$box yMin]] - $::macro_halo - 2.0}]
    set x1 [expr {[microns [$box xMax]] + $::macro_halo + 2.0}]
    set y1 [expr {[microns [$box yMax]] + $::macro_halo + 2.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
  }
  return [list $x $y]
}

proc clock_cell {name master place input} {
  set block [ord::get_db_block]
  lassign [free_point {*}$place] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setDoNotTouch 1
  lappend ::clock_structure $inst
  return $net
}

# a straight branch with repeaters at most the pitch apart, ending in a buffer at the far point
proc clock_branch {name input from to master} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::clock_repeater_pitch - 1e-6)))}]
  set net $input
  for {set step 1} {$step < $count} {incr step} {
    set share [expr {double($step) / $count}]
    set place [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    set net [clock_cell ${name}_repeater$step $::clock_tree_buffer $place $net]
  }
  return [clock_cell $name $master $to $net]
}

set clock_structure {}
set root_net [port_net clk_core]
set root_pin [[lindex [$root_net getBTerms] 0] getBBox]
set root_place [list [expr {$core_x0 + 5.0}] [microns [expr {([$root_pin yMin] + [$root_pin yMax]) / 2}]]]
set core_loads [lsearch -all -inline -not [$root_net getITerms] NULL]
set centre [list [expr {$core_x0 + $core_width / 2}] [expr {$core_y0 + $core_height / 2}]]
set root [clock_cell clk_core_root $clock_tree_buffer $root_place $root_net]
set nodes [list [list [clock_branch clk_core_trunk $root $root_place $centre $clock_tree_buffer] $centre]]

# each level halves the span across one axis, west-east first
set spans [list [list [expr {$core_width / 4}] 0] [list 0 [expr {$core_height / 4}]] \
  [list [expr {$core_width / 8}] 0] [list 0 [expr {$core_height / 8}]]]
set level 0
foreach span $spans {
  incr level
  lassign $span dx dy
  set master [expr {$level == [llength $spans] ? $clock_tile_buffer : $clock_tree_buffer}]
  set next {}
  set index 0
  foreach node $nodes {
    lassign $node net place
    lassign $place x y
    foreach side {-1 1} {
      set to [list [expr {$x + $side * $dx}] [expr {$y + $side * $dy}]]
      lappend next [list [clock_branch clk_core_h${level}_$index $net $place $to $master] $to]
      incr index
    }
  }
  set nodes $next
}

# tile roots by column and row from the south-west
set tile_nets {}
foreach node $nodes {
  lassign $node net place
  lassign $place x y
  set column [expr {int(($x - $core_x0) / ($core_width / 4))}]
  set row [expr {int(($y - $core_y0) / ($core_height / 4))}]
  dict set tile_nets $column,$row $net
}
puts "cts: clk_core trunk and H-tree, [llength $clock_structure] buffers, [dict size $tile_nets] tile roots"

proc tile_of {place} {
  lassign $place x y
  set column [expr {min(3, max(0, int(($x - $::core_x0) / ($::core_width / 4))))}]
  set row [expr {min(3, max(0, int(($y - $::core_y0) / ($::core_height / 4))))}]
  return $column,$row
}

# every sink of the port goes to the root of its tile, a macro's capture flip-flops to the macro's
set capture_tiles {}
dict for {inst iterms} $macro_clocks {
  dict set capture_tiles [regsub {\.[^.]+$} [plain_name $inst] {}] [tile_of [center [lindex $iterms 0]]]
}
set moved 0
foreach iterm $core_loads {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set tile [tile_of [center $inst]]
  if {[regexp "^(.*)\\.$macro_capture_register\\\[" [plain_name $inst] -> wrapper] && [dict exists $capture_tiles $wrapper]} {
    set tile [dict get $capture_tiles $wrapper]
  }
  $iterm disconnect
  $iterm connect [dict get $tile_nets $tile]
  incr moved
}
puts "cts: $moved sinks of clk_core moved to their tile roots"
detailed_placement
foreach inst $clock_structure {
  $inst setPlacementStatus FIRM
}

# leaves
# The trees behind the clock gates come first, so that the tiles' trees, built next, see how long each
# gate's own tree is and balance it against their free branches.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_cells} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $clock_tile_buffer \
  -sink_clustering_size $clock_leaf_fanout {*}$clock_tree_options
set leaf_nets [lmap net [dict values $tile_nets] {$net getName}]
lappend leaf_nets pclk
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffers -root_buf $clock_tile_buffer \
  -sink_clustering_size $clock_leaf_fanout {*}$clock_tree_options
estimate_parasitics -placement

# the ungated part of a tree: nets that the port reaches through tree buffers alone
proc tree_nets {port} {
  set queue [list [port_net $port]]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::clock_buffers} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_leaf {net} {
  foreach iterm [loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $::clock_buffers || [$master getName] in $::clock_cells || [$master isBlock]} {
      return 0
    }
  }
  return 1
}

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
      if {$net in [dict values $::tile_nets] || $driver eq "NULL"
          || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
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

# tile delays
# A tile whose registers all hang from free branches comes out of the tree builder up to 0.8 ns ahead of
# one with deep gated trees. Each tile root is delayed by buffers behind it until its registers' median
# arrival is within a step of the latest tile's.
proc tile_registers {net} {
  set queue [list $net]
  set pins {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $::clock_buffers} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      } elseif {[$master getName] in $::clock_cells} {
        lappend queue [[[$iterm getInst] findITerm GCLK] getNet]
      } elseif {![$master isBlock]} {
        lappend pins [get_pins [$iterm getName]]
      }
    }
  }
  return $pins
}

proc median_arrival {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

foreach {port value} $func_case_analysis {
  set_case_analysis $value [get_ports $port]
}
set tile_pins {}
dict for {tile net} $tile_nets {
  dict set tile_pins $tile [tile_registers $net]
}
set medians {}
dict for {tile pins} $tile_pins {
  dict set medians $tile [median_arrival $pins]
}
set target [tcl::mathfunc::max {*}[dict values $medians]]
set pad_count 0
for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
  set padded 0
  dict for {tile median} $medians {
    if {$median > $target - $clock_pad_step} {
      continue
    }
    set net [dict get $tile_nets $tile]
    set driver [[$net getFirstOutput] getInst]
    set name clk_core_tile_[string map {, _} $tile]_pad[incr pad_count]
    set kept [lmap iterm [$net getITerms] {
      expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]}
    }]
    foreach inst $kept {
      $inst setDoNotTouch 0
    }
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_pad_buffer \
      -location [center $driver] -buffer_name $name -net_name clknet_$name]
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    set inst [$block findInst [get_full_name $buffer]]
    $inst setDoNotTouch 1
    lappend clock_structure $inst
    dict set tile_nets $tile [[$inst findITerm X] getNet]
    incr padded
  }
  puts [format "cts: tile round %d, %d tiles delayed towards %.3f ns" $round $padded $target]
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {tile pins} $tile_pins {
    dict set medians $tile [median_arrival $pins]
  }
}
dict for {tile pins} $tile_pins {
  puts [format "cts: tile %s, %d registers, median %.3f ns" $tile [llength $pins] [median_arrival $pins]]
}
# the last buffer of each chain is sized to bring the tile closest to the target
set last_pads {}
foreach inst $clock_structure {
  if {[regexp {^clk_core_tile_([0-9]+)_([0-9]+)_pad([0-9]+)$} [$inst getName] -> column row index]} {
    if {![dict exists $last_pads $column,$row] || $index > [lindex [dict get $last_pads $column,$row] 0]} {
      dict set last_pads $column,$row [list $index $inst]
    }
  }
}
set trials {}
foreach master $clock_pad_sizes {
  dict for {tile entry} $last_pads {
    set inst [lindex $entry 1]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $master]
    $inst setDoNotTouch 1
  }
  estimate_parasitics -placement
  dict for {tile entry} $last_pads {
    dict set trials $tile $master [expr {abs([median_arrival [dict get $tile_pins $tile]] - $target)}]
  }
}
dict for {tile entry} $last_pads {
  set best [lindex [lsort -real -stride 2 -index 1 [dict get $trials $tile]] 0]
  set inst [lindex $entry 1]
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster $best]
  $inst setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement
dict for {tile pins} $tile_pins {
  puts [format "cts: tile %s, %d registers, median %.3f ns" $tile [llength $pins] [median_arrival $pins]]
}
foreach {port value} $func_case_analysis {
  unset_case_analysis [get_ports $port]
}

# a macro whose lead stays short with its strongest buffer moves up its tile's delay chain
proc raise_macro_feeds {} {
  lassign $::macro_clock_lead_tree low high
  foreach {port value} $::func_case_analysis {
    set_case_analysis $value [get_ports $port]
  }
  for {set round 1} {$round <= 4} {incr round} {
    set raised 0
    dict for {inst buffer} $::macro_buffers {
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set driver [[$feed getFirstOutput] getInst]
      if {[macro_lead $inst] >= $low || ![string match clk_core_tile_*_pad* [$driver getName]]} {
        continue
      }
      $buffer setDoNotTouch 0
      $input disconnect
      $input connect [[$driver findITerm A] getNet]
      $buffer setDoNotTouch 1
      puts "cts: [plain_name $inst] fed from [[[$driver findITerm A] getNet] getName]"
      incr raised
    }
    if {$raised == 0} {
      break
    }
    estimate_parasitics -placement
  }
  foreach {port value} $::func_case_analysis {
    unset_case_analysis [get_ports $port]
  }
}

# a lead still too long with the weakest buffer gets one more buffer ahead of it
proc add_macro_delay {inst buffer} {
  set block [ord::get_db_block]
  set name [$buffer getName]_delay[incr ::macro_delay_count]
  set input [$buffer findITerm A]
  set tap [$input getNet]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $net
  $buffer setDoNotTouch 1
  [$delay findITerm A] connect $tap
  [$delay findITerm X] connect $net
  $delay setDoNotTouch 1
  puts "cts: [plain_name $inst] gets $name ahead of its buffer"
}
set macro_delay_count 0

# a lead still too short with the strongest buffer loses a delay buffer ahead of it
proc remove_macro_delay {inst buffer} {
  set input [$buffer findITerm A]
  set delay [[[$input getNet] getFirstOutput] getInst]
  if {![string match [$buffer getName]_delay* [$delay getName]]} {
    return 0
  }
  set net [$input getNet]
  set feed [[$delay findITerm A] getNet]
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $feed
  $buffer setDoNotTouch 1
  set name [$delay getName]
  $delay setDoNotTouch 0
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  puts "cts: [plain_name $inst] loses $name"
  return 1
}

# a lead that the taps leave outside the window is trimmed by the strength of the macro's own buffer
proc size_macro_buffers {} {
  lassign $::macro_clock_lead_tree low high
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 1} {$round <= 10} {incr round} {
    set resized 0
    dict for {inst buffer} $::macro_buffers {
      set lead [macro_lead $inst]
      set index [lsearch -exact $sizes [[$buffer getMaster] getName]]
      if {$lead > $high && $index == 0} {
        add_macro_delay $inst $buffer
        incr resized
        continue
      } elseif {$lead > $high && $index > 0} {
        incr index -1
      } elseif {$lead < $low && $index < [llength $sizes] - 1} {
        incr index
      } elseif {$lead < $low && [remove_macro_delay $inst $buffer]} {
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
  raise_macro_feeds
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

proc count_cells {} {
  return [llength [[ord::get_db_block] getInsts]]
}

repair_timing -setup -setup_margin $setup_margin
trim_macro_leads
set macro_clock_names {}
dict for {inst iterms} $macro_clocks {
  foreach iterm $iterms {
    lappend macro_clock_names [$iterm getName]
  }
}
set before_hold [count_cells]
set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins $macro_clock_names]
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold [get_pins $macro_clock_names]
set hold_cells [expr {[count_cells] - $before_hold}]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
# after hold repair the buffers are sized again
trim_macro_leads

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
puts "cts: $hold_cells hold cells"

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
