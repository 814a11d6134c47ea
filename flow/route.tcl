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
# fed from a nearby tap whose extracted arrival fits, with the delay from tap to macro as measured, and
# the two tap nets are routed again.
set block [ord::get_db_block]
set captures {}
foreach inst [$block getInsts] {
  if {[regexp "^(.*)\\.$macro_capture_register\\\[\[0-9\]+\\\]" [plain_name $inst] -> wrapper]} {
    dict lappend captures $wrapper [get_pins [[$inst findITerm CLK] getName]]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ungated tree nets of clk_core with a free slot, the spare leaf and the macros' own nets left out
proc free_taps {} {
  set spare [[[[ord::get_db_block] findInst $::spare_leaf_name] findITerm X] getNet]
  set queue [list [port_net clk_core]]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set next {}
    set macro 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set macro 1
      } elseif {[[$inst getMaster] getName] in $::clock_buffers} {
        lappend next [[$inst findITerm X] getNet]
      }
    }
    if {!$macro && [$net getFirstOutput] ne "NULL" && $net ne $spare && [loads $net] < $::clock_leaf_fanout} {
      lappend found $net
    }
    lappend queue {*}$next
  }
  return $found
}

lassign $macro_clock_lead low high
set lead_aim [expr {($low + $high) / 2}]
set spef $dir/lead.spef
for {set round 1} {$round <= 2} {incr round} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $corner_capacitance slow] PF"]
  close $file
  unset text
  read_spef -corner slow $spef
  file delete $spef

  set outside {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins [dict get $captures [regsub {\.[^.]+$} [plain_name $inst] {}]]
    set capture [expr {[tcl::mathop::+ {*}[lmap pin $pins {arrival $pin}]] / [llength $pins]}]
    set lead [expr {$capture - [arrival [get_pins [[$inst findITerm [lindex $macro_clock_pins 0]] getName]]]}]
    if {$lead < $low + 0.01 || $lead > $high - 0.01} {
      lappend outside $inst $capture $lead
    }
  }
  if {![llength $outside]} {
    break
  }

  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach {inst capture lead} $outside {
    set buffer [[[[$inst findITerm [lindex $macro_clock_pins 0]] getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set delay [expr {$capture - $lead - [arrival [get_pins [[$tap getFirstOutput] getName]]]}]
    set place [center $buffer]
    set best {}
    foreach net [free_taps] {
      set gap [distance [center [[$net getFirstOutput] getInst]] $place]
      set guess [expr {$capture - [arrival [get_pins [[$net getFirstOutput] getName]]] - $delay}]
      if {$gap > $macro_retap_radius || $guess < $low + 0.03 || $guess > $high - 0.03} {
        continue
      }
      set cost [expr {abs($guess - $lead_aim) * 2000.0 + $gap}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $guess]
      }
    }
    if {$best eq "" || [lindex $best 1] eq $tap} {
      puts [format "route: %s lead %.3f ns, no tap nearby fits better" [plain_name $inst] $lead]
      continue
    }
    lassign $best cost new guess
    puts [format "route: %s lead %.3f ns, tap %s for %s, %.3f ns foreseen" [plain_name $inst] $lead \
      [$new getName] [$tap getName] $guess]
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $new
    $buffer setDoNotTouch 1
    destroy_wire $tap
    destroy_wire $new
  }
  global_route -end_incremental
  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_end_iter $route_end_iteration -verbose 1
  write_stage route
}
