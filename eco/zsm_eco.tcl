set start_time [clock seconds]
set threads [thread_count]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow mode_slack.tcl]
# the command line's thread count stands, not the flow's
set_thread_count $threads

set base_dir $::env(ECO_BASE)
set base_chains $::env(ECO_BASE_CHAINS)

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $base_dir/$top_module.odb
set_wire_values {slow fast}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/${top_module}_$corner.spef
}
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
set dir [stage_dir finish]
# the SDC's fanout limit, for the reset and scan enable nets that take new loads
set max_fanout 8

# functional slack at both corners (slack 1) and the slew, capacitance and fanout violations
proc report_slack {label {slack 1}} {
  foreach {port value} $::func_case_analysis {
    set_case_analysis $value [get_ports $port]
  }
  if {$slack} {
    foreach corner {slow fast} {
      puts [format "eco: %s, %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $label $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
  }
  puts [format "eco: %s, %d slew, %d capacitance and %d fanout violations" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  foreach {port value} $::func_case_analysis {
    unset_case_analysis [get_ports $port]
  }
}

report_slack base

proc mean_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# buffers and inverters that repair put into nets
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# registers by their RTL name, without the suffix that synthesis appends
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] ne "NULL"} {
    dict set registers [regsub {\$[^.]*$} [plain_name $inst] {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc register_output {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives nothing"
  }
  return $net
}

# scan chains
# Each chain is traced back from every scan input, through hold and repair buffers, to the flip-flop or
# port before it, and must equal the base's chain list.
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: scan net [plain_name $net] has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return [$inst getName]
    }
    if {![is_repeater $inst]} {
      error "eco: scan net [plain_name $net] is driven by [plain_name $inst]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set next {}
  foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} {
      continue
    }
    if {[$scd getNet] eq "NULL"} {
      error "eco: [plain_name $inst] is on no chain"
    }
    set source [scan_source [$scd getNet]]
    if {[dict exists $next $source]} {
      error "eco: two flip-flops follow $source"
    }
    dict set next $source $inst
  }
  set chains {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set order {}
    set source "port:scan_in\[$chain\]"
    while {[dict exists $next $source]} {
      set inst [dict get $next $source]
      lappend order $inst
      set source [$inst getName]
    }
    set last [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[llength $order] == 0 || $last ne $source} {
      error "eco: chain $chain does not end at scan_out\[$chain\]"
    }
    lappend chains $order
  }
  return $chains
}

proc read_chain_list {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set chains {}
  foreach block [regexp -all -inline {chain \d+ \S+ \d+\n[^\n]+(?:\n[^\n]+)*} $text] {
    set lines [split $block \n]
    lassign [lindex $lines 0] -> index clock length
    set names [lrange $lines 1 end]
    if {$index != [llength $chains] || $length != [llength $names]} {
      error "eco: $path is not a chain list at chain $index"
    }
    lappend chains [list $clock $names]
  }
  if {[llength $chains] != $::scan_chain_count} {
    error "eco: $path lists [llength $chains] chains, not $::scan_chain_count"
  }
  return $chains
}

proc compare_chains {listed traced what} {
  set index 0
  foreach item $listed order $traced {
    set names [lmap inst $order {plain_name $inst}]
    if {$names ne [lindex $item 1]} {
      set position 0
      while {[lindex $names $position] eq [lindex $item 1 $position]} {
        incr position
      }
      error "eco: chain $index of $what differs from the database at flip-flop $position\
        ([lindex $item 1 $position] listed, [lindex $names $position] traced)"
    }
    incr index
  }
}

set chain_list [read_chain_list $base_chains]
set base_order [trace_chains]
compare_chains $chain_list $base_order $base_chains

set snapshot [layout_snapshot]
set outputs [driven_outputs]
set base_cells [lindex $snapshot 0]

# fill
# Every filler is taken out so that the new cells find the free sites, and put back afterwards under its own
# name where no new cell took its place.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fillers] fillers taken out"

# legalization moves only the cells that the change added or resized
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [lindex [dict get $::base_cells $name] 0] eq [[$inst getMaster] getName]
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

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set targets {}

proc add_cell {name master place pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lassign $place x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  dict set ::targets $name $place
  return $inst
}

# a gate and its output net; a netlist cannot give a net and a cell the same name
proc add_gate {name master place inputs output} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  add_cell ${name}_gate $master $place [concat $inputs [list $output $net]]
  return $net
}

# average bank write enables
# A frame marked overrange is left out of the sums. The enable's old logic also feeds max_we_q, so only
# avg_we_q moves onto the new gate. Bit 11 of stage4_info_q is the ovr field of the packed bin_info_t.
set ovr [register_output {u_power.stage4_info_q[11]}]
for {set channel 0} {$channel < $num_channels} {incr channel} {
  set flop [register "u_power.avg_we_q\[$channel\]"]
  set pin [$flop findITerm D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [add_gate eco_avg_we_$channel sg13g2_nor2b_1 [center $flop] [list A $ovr B_N $old] Y]
}

# skip event, beside the power stage's event registers
set events {}
set event_flops {}
for {set channel 0} {$channel < $num_channels} {incr channel} {
  lappend events [register_output "u_power.ovr_event_q\[$channel\]"]
  lappend event_flops [register "u_power.ovr_event_q\[$channel\]"]
}
set skip_event [add_gate eco_skip_event sg13g2_or4_1 [mean_place $event_flops] \
  [list A [lindex $events 0] B [lindex $events 1] C [lindex $events 2] D [lindex $events 3]] X]

# SKIP_COUNT decode, beside the bridge's held address
# 0x008 has address bits 11:4 low, bit 3 high and bit 2 low. state_q is 2'b10 in WINDOW, where the read
# data come from the window instead.
set address {}
set address_flops {}
for {set bit 2} {$bit < 12} {incr bit} {
  dict set address $bit [register_output "u_bridge.addr_q\[$bit\]"]
  lappend address_flops [register "u_bridge.addr_q\[$bit\]"]
}
set bridge [mean_place $address_flops]
set global [add_gate eco_global sg13g2_nor4_1 $bridge \
  [list A [dict get $address 8] B [dict get $address 9] C [dict get $address 10] D [dict get $address 11]] Y]
set word_high [add_gate eco_word_high sg13g2_nor4_1 $bridge \
  [list A [dict get $address 4] B [dict get $address 5] C [dict get $address 6] D [dict get $address 7]] Y]
set word_low [add_gate eco_word_low sg13g2_nor2b_1 $bridge [list A [dict get $address 2] B_N [dict get $address 3]] Y]
set skip_address [add_gate eco_skip_address sg13g2_and3_1 $bridge [list A $global B $word_high C $word_low] X]
set skip_write [add_gate eco_skip_write sg13g2_and3_1 $bridge \
  [list A $skip_address B [register_output u_bridge.valid_q] C [register_output u_bridge.write_q]] X]
set not_window [add_gate eco_not_window sg13g2_nand2b_1 $bridge \
  [list A_N [register_output {u_regs.state_q[0]}] B [register_output {u_regs.state_q[1]}]] Y]
set skip_read [add_gate eco_skip_read sg13g2_and2_1 $bridge [list A $skip_address B $not_window] X]

# skip counter, beside the spare clock leaf
# The flip-flops take the names that synthesis gives the revision's register, so that the netlist pairs
# with the synthesized one register by register.
set spare_buffer [$block findInst $spare_leaf_name]
if {$spare_buffer eq "NULL"} {
  error "eco: no clock leaf $spare_leaf_name"
}
set here [center $spare_buffer]
set count_bits 8
set count {}
for {set bit 0} {$bit < $count_bits} {incr bit} {
  dict set count $bit [odb::dbNet_create $block [db_name "u_regs.skip_count_q\[$bit\]"]]
}
set full_low [add_gate eco_full_low sg13g2_and4_1 $here \
  [list A [dict get $count 0] B [dict get $count 1] C [dict get $count 2] D [dict get $count 3]] X]
set full_high [add_gate eco_full_high sg13g2_and4_1 $here \
  [list A [dict get $count 4] B [dict get $count 5] C [dict get $count 6] D [dict get $count 7]] X]
set not_full [add_gate eco_not_full sg13g2_nand2_1 $here [list A $full_low B $full_high] Y]
set carry [add_gate eco_count_up sg13g2_and2_1 $here [list A $skip_event B $not_full] X]
set flop_master [dict get $scan_cell_map sg13g2_dfrbpq_1]
set count_flops {}
for {set bit 0} {$bit < $count_bits} {incr bit} {
  set sum [add_gate eco_sum_$bit sg13g2_xor2_1 $here [list A [dict get $count $bit] B $carry] X]
  # a clearing write loads the skip of its own cycle
  if {$bit == 0} {
    set next [add_gate eco_next_$bit sg13g2_mux2_1 $here [list A0 $sum A1 $skip_event S $skip_write] X]
  } else {
    set next [add_gate eco_next_$bit sg13g2_nor2b_1 $here [list A $skip_write B_N $sum] Y]
  }
  if {$bit < $count_bits - 1} {
    set carry [add_gate eco_carry_[expr {$bit + 1}] sg13g2_and2_1 $here [list A $carry B [dict get $count $bit]] X]
  }
  lappend count_flops [add_cell [db_name "u_regs.skip_count_q\[$bit\]\$_DFFE_PP0P_"] $flop_master $here \
    [list D $next Q [dict get $count $bit]]]
}

# read data
# The base reads 0 at SKIP_COUNT, so the count is ORed into the old read data of bits 7:0.
for {set bit 0} {$bit < $count_bits} {incr bit} {
  set flop [register "u_regs.rdata_q\[$bit\]"]
  set pin [$flop findITerm D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [add_gate eco_rdata_$bit sg13g2_a21o_1 [center $flop] \
    [list A1 [dict get $count $bit] A2 $skip_read B1 $old] X]
}

puts "eco: [dict size $targets] cells added for the change"

# pools of nets with free slots, each entry a net, the places of its pins and its free slots
proc add_to_pool {pool net free} {
  upvar #0 $pool items
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [center [$iterm getInst]]
  }
  dict set items [$net getName] [list $net $places $free]
}

proc pool_distance {places place} {
  return [tcl::mathfunc::min {*}[lmap where $places {distance $where $place}]]
}

# the net with a free slot whose nearest pin is closest, or the preferred net while it has a slot, and the
# place of that pin
proc take_slot {pool place {preferred ""}} {
  upvar #0 $pool items
  set best ""
  dict for {name item} $items {
    lassign $item net places free
    if {$free <= 0} {
      continue
    }
    set gap [pool_distance $places $place]
    if {$name eq $preferred || $best eq "" || $gap < [lindex $best 1]} {
      set best [list $name $gap]
      if {$name eq $preferred} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free slot left in $pool"
  }
  lassign [dict get $items [lindex $best 0]] net places free
  dict set items [lindex $best 0] [list $net $places [expr {$free - 1}]]
  set nearest [lindex [lsort -real -index 0 [lmap where $places {list [distance $where $place] $where}]] 0 1]
  return [list $net $nearest]
}

# clock
# The ungated part of clk_core is what the port reaches through tree buffers alone. The new flip-flops fill
# the spare leaf first. Any left over goes beside the nearest pin of another ungated leaf with a free slot,
# because a long new wire on a small leaf buffer delays that leaf's own registers. A leaf whose buffer the
# tree builder sized at sg13g2_buf_1 or _2 for its few registers takes none: on run 014's base, two new
# flip-flops on a sg13g2_buf_1 leaf with one register raised its clock slew to 161.8 ps at the typical
# corner, over sign-off's 150 ps.
set weak_leaf_buffers {sg13g2_buf_1 sg13g2_buf_2}
set spare_net [[$spare_buffer findITerm X] getNet]
set tree_nets [tree_nets clk_core]
set leaves {}
foreach net $tree_nets {
  set free [expr {$clock_leaf_fanout - [llength [loads $net]]}]
  set driver [$net getFirstOutput]
  if {$net ne $spare_net && ($driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $weak_leaf_buffers)} {
    continue
  }
  if {[is_leaf $net] && $free > 0} {
    add_to_pool leaves $net $free
  }
}
if {![dict exists $leaves [$spare_net getName]]} {
  error "eco: $spare_leaf_name drives no ungated leaf with a free slot"
}
foreach flop $count_flops {
  lassign [take_slot leaves $here [$spare_net getName]] net place
  [$flop findITerm CLK] connect $net
  if {$net ne $spare_net} {
    $flop setLocation [dbu [lindex $place 0]] [dbu [lindex $place 1]]
    dict set targets [$flop getName] $place
  }
  puts [format "eco: %s clocked by %s (%s), %d of %d sinks" [plain_name $flop] [plain_name $net] \
    [[[$net getFirstOutput] getInst] getName] [llength [loads $net]] $clock_leaf_fanout]
}
legalize

# core reset
# The reset of state_q, a register of the same block, is traced back to its root. Repair built its tree
# with buffers and inverter pairs, and any net of it that already drives reset pins has the right sense.
set reset_net [[[register {u_regs.state_q[0]}] findITerm RESET_B] getNet]
while {[set driver [$reset_net getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
  set reset_net [[[$driver getInst] findITerm A] getNet]
}
set resets {}
set queue [list $reset_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set free [expr {$max_fanout - [llength [loads $net]]}]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend queue [output_net $inst]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B" && $free > 0 && [$net getFirstOutput] ne "NULL"} {
      add_to_pool resets $net $free
    }
  }
}
foreach flop $count_flops {
  [$flop findITerm RESET_B] connect [lindex [take_slot resets [center $flop]] 0]
}

# scan enable, from the nets of its tree that already drive scan enables and have free slots
set enables {}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [set net [$sce getNet]] eq "NULL" || [dict exists $enables [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  set free [expr {$max_fanout - [llength [loads $net]]}]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]] && $free > 0} {
    add_to_pool enables $net $free
  }
}
foreach flop $count_flops {
  [$flop findITerm SCE] connect [lindex [take_slot enables [center $flop]] 0]
}

# scan chains
# Each new flip-flop goes between the two neighbours on a chain of clk_core that it lengthens least, the
# flip-flops added before it included.
set places {}
foreach order $base_order {
  foreach inst $order {
    dict set places [$inst getName] [center $inst]
  }
}
set chains $base_order
foreach flop $count_flops {
  set place [center $flop]
  dict set places [$flop getName] $place
  set best ""
  set index 0
  foreach item $chain_list order $chains {
    if {[lindex $item 0] eq "clk_core" && [llength $order] < $scan_chain_max_length} {
      set position 1
      foreach before [lrange $order 0 end-1] after [lrange $order 1 end] {
        set from [dict get $places [$before getName]]
        set to [dict get $places [$after getName]]
        set cost [expr {[distance $from $place] + [distance $place $to] - [distance $from $to]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $position $before $after]
        }
        incr position
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "eco: no chain on clk_core has room for [plain_name $flop]"
  }
  lassign $best cost chain position before after
  set pin [$after findITerm SCD]
  [$flop findITerm SCD] connect [$pin getNet]
  $pin disconnect
  $pin connect [[$flop findITerm Q] getNet]
  lset chains $chain [linsert [lindex $chains $chain] $position $flop]
  puts [format "eco: %s joins chain %d between %s and %s, %.0f um longer" [plain_name $flop] $chain \
    [plain_name $before] [plain_name $after] $cost]
}
set index 0
foreach item $chain_list order $chains {
  set length [llength $order]
  if {$length != [llength [lindex $item 1]]} {
    puts "eco: chain $index on [lindex $item 0], $length flip-flops, [llength [lindex $item 1]] before"
  }
  lset chain_list $index 1 [lmap inst $order {plain_name $inst}]
  incr index
}

# timing repair
# Only the nets that the change touched may be buffered, and only the new cells resized. The clock tree
# stays as it is. The new wires are still estimates, so repair keeps the global route stage's slew and
# capacitance margins.
set touched {}
foreach net [touched_nets $snapshot] {
  dict set touched [$net getName] 1
}
foreach net $tree_nets {
  dict unset touched [$net getName]
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco: [dict size $touched] nets open to repair"
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach object $held {
  $object setDoNotTouch 0
}
legalize
check_placement -verbose

# routing of the touched nets alone
set nets [touched_nets $snapshot]
puts "eco: [llength $nets] nets routed again"
destroy_wires $nets
global_route -end_incremental
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_end_iter $route_end_iteration -verbose 1
set antennas [check_antennas -report_file $dir/antenna.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  legalize
  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -verbose 1
  set antennas [check_antennas -report_file $dir/antenna.rpt]
}
set markers [count_markers $dir/drc.rpt]
puts "eco: $markers router violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  error "eco: $markers router and $antennas antenna violations, see $dir"
}

# fill
# A filler comes back where no new cell overlaps it, and the gaps beside the new cells are filled anew.
set taken {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] || [lrange [dict get $base_cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored of [llength $fillers] fillers put back"
filler_placement -prefix eco_fill_ $fill_cells
global_connect
check_placement -verbose
check_driven_outputs $outputs

# the DEF and the database are written ahead of the extraction, which drops the router's patches
write_stage finish

# chain list of the revision, checked against the chains traced in the final database
compare_chains $chain_list [trace_chains] "the revision"
set file [open $dir/scan_chains.txt w]
set index 0
foreach item $chain_list {
  lassign $item clock names
  puts $file "chain $index $clock [llength $names]"
  puts $file [join $names \n]
  puts $file ""
  incr index
}
close $file

# parasitics, one extraction with the capacitance scaled per corner
extract_routed
write_spef $dir/$top_module.spef
set file [open $dir/$top_module.spef]
set text [read $file]
close $file
foreach {corner scale} $corner_capacitance {
  set file [open $dir/${top_module}_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  if {$corner in {slow fast}} {
    read_spef -corner $corner $dir/${top_module}_$corner.spef
  }
}
unset text
file delete $dir/$top_module.spef
# the revision's slack in both modes comes at the end
report_slack revision 0

# changes against the base
set added 0
set added_fill 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    if {[[$inst getMaster] getName] in $fill_cells} {
      incr added_fill
    }
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed 0
set removed_fill 0
dict for {name cell} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    if {[lindex $cell 0] in $fill_cells} {
      incr removed_fill
    }
  }
}
set spread 0.0
dict for {name place} $targets {
  lassign [center [$block findInst $name]] x y
  set spread [expr {max($spread, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
}
puts "eco: $added cells added ($added_fill fillers), $moved moved, $resized resized, $removed removed ($removed_fill fillers)"
puts [format "eco: new cells at most %.1f um from their targets" $spread]

# slack of sign-off's modes, the last report, since it leaves the session on the shift mode's scenes
report_mode_slack "eco: revision," [list slow $dir/${top_module}_slow.spef fast $dir/${top_module}_fast.spef]
puts "eco: [expr {[clock seconds] - $start_time}] s"
