set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/scripts/layout_timing.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set file [setting $name]
  if {![file isfile $file]} {
    error "$name names $file, which does not exist"
  }
  return $file
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set wires [setting SLACK_WIRES]
if {$wires ni {placement global_routing spef}} {
  error "SLACK_WIRES must be placement, global_routing or spef, not $wires"
}
set corner [setting SLACK_CORNER]
if {$corner ni {slow typ fast}} {
  error "SLACK_CORNER must be slow, typ or fast, not $corner"
}
set mode [setting ZSM_MODE]
if {$mode ni {func shift}} {
  error "ZSM_MODE must be func or shift, not $mode"
}
set out_file [setting SLACK_OUT]

# layout and wires
if {$wires eq "spef"} {
  lassign [load_layout [setting SLACK_STAGE_LAYOUT] $corner] def spef
  set layout "$def $spef"

  # A SPEF of another layout leaves nets without parasitics. Unused SRAM outputs have no
  # wires and are let pass.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "$spef leaves nets partly without parasitics"
  }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet [plain $name]]
    if {$driver eq ""} {
      set driver [get_ports -quiet [plain $name]]
    }
    if {$driver eq ""} {
      error "unparsed line of the parasitic annotation report: $line"
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]} {
      lappend bare [plain $name]
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] loaded nets have no parasitics in $spef, such as [lrange $bare 0 4]"
  }
} else {
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  set layout [input_file SLACK_STAGE_DB]
  read_db $layout
  # The global routes come back from the guides that the stage kept in its database, so
  # they are the routes that the stage repaired on.
  if {$wires eq "global_routing" && ![grt::have_routes]} {
    error "$layout holds no global routes"
  }
  # the stage's own estimates: the values fitted for placement where the settings give them, and
  # from global routing on the hooks' rule-based estimates where the hooks give them
  set ::env(MIN_ROUTING_LAYER) $min_signal_layer
  set ::env(MAX_ROUTING_LAYER) $max_signal_layer
  source $platform_dir/setRC.tcl
  if {[info exists clock_wire_rc]} {
    set scale [dict get $corner_capacitance $corner]
    foreach {kind values} [list -clock $clock_wire_rc -signal $signal_wire_rc] {
      lassign $values resistance capacitance
      set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
  if {$wires eq "global_routing" && [info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    set clock_tree_options {}
    source $::env(PNR_HOOKS)
    if {[info procs use_rule_estimates] ne ""} {
      use_rule_estimates
    }
  }
  estimate_parasitics -$wires
}

# sign-off constraints, with the port budgets taken from the tree
set ::clock_tree_built 1
read_sdc $repo/constraints/zsm.sdc
set_propagated_clock [all_clocks]

# worst path end of each endpoint, over all path groups
proc worst_ends {side} {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set slack [$end slack]
    if {![string is double -strict $slack]} {
      error "no $side slack at [get_full_name $pin] ($slack)"
    }
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $slack [$end check_role] [get_property $end endpoint_clock_pin]]
    }
  }
  if {![dict size $worst]} {
    error "no $side path ends"
  }
  return $worst
}

set setup [worst_ends max]
set hold [worst_ends min]

# the register's own clock pin and the net that drives it
proc clock_pin {pin clock} {
  if {[$pin is_top_level_port] || $clock in {"" NULL}} {
    return ""
  }
  if {[get_full_name [$pin instance]] ne [get_full_name [$clock instance]]} {
    return ""
  }
  return $clock
}

proc clock_net {clock} {
  set net [[sta::sta_to_db_pin $clock] getNet]
  if {$net eq "NULL"} {
    error "[get_full_name $clock] is on no net"
  }
  return $net
}

# Only the routed layout has wires, so the other stages leave the length blank.
proc net_length {net} {
  if {$::wires ne "spef"} {
    return -
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock net [plain [$net getName]] has no routed wire"
  }
  return [format %.1f [expr {double([$wire getLength]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

set pins [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
set lengths {}
set rows {}
set names {}
foreach pin $pins {
  set name [plain [get_full_name $pin]]
  if {[dict exists $names $name]} {
    error "two endpoints read $name"
  }
  dict set names $name 1
  if {[$pin is_top_level_port]} {
    set kind port
  } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set kind macro
  } else {
    set kind cell
  }
  set row [list $name $kind]
  set clock ""
  foreach ends [list $setup $hold] {
    if {[dict exists $ends $pin]} {
      lassign [dict get $ends $pin] slack role capture
      lappend row [format %.4f [expr {$slack * 1e9}]] $role
      set capture [clock_pin $pin $capture]
      if {$capture ne ""} {
        set clock $capture
      }
    } else {
      lappend row - -
    }
  }
  if {$clock eq ""} {
    lappend row - - - - -
  } else {
    set net [clock_net $clock]
    set net_name [plain [$net getName]]
    if {![dict exists $lengths $net_name]} {
      dict set lengths $net_name [net_length $net]
    }
    lappend row [plain [get_full_name $clock]] $net_name [dict get $lengths $net_name] \
      [format %.4f [get_property $clock arrival_max_rise]] \
      [format %.4f [get_property $clock arrival_min_rise]]
  }
  lappend rows $row
}

set out [open $out_file w]
puts $out "# layout $layout"
puts $out "# wires $wires"
puts $out "# corner $corner"
puts $out "# mode $mode"
puts $out [join {endpoint kind setup setup_check hold hold_check clock_pin clock_net clock_net_um clock_late clock_early} \t]
foreach row [lsort -index 0 $rows] {
  puts $out [join $row \t]
}
puts $out "# endpoints [llength $rows]"
close $out
puts [format "slack correlation: %d endpoints, %d with setup and %d with hold checks, %d clock nets" \
  [llength $rows] [dict size $setup] [dict size $hold] [dict size $lengths]]
