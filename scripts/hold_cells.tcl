set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/scripts/layout_timing.tcl

set corner [env_corner HOLD_CELLS_CORNER]
if {![info exists ::env(ZSM_MODE)] || $::env(ZSM_MODE) ni {func shift}} {
  error "ZSM_MODE must be func or shift"
}
set mode $::env(ZSM_MODE)
set layout $::env(HOLD_CELLS_LAYOUT)
set out_file $::env(HOLD_CELLS_OUT)

# layout and timing views
lassign [load_layout_timing $layout $corner] def spef

# constrained pins of each master
proc check_pins {master} {
  global master_checks
  if {![info exists master_checks($master)]} {
    set pins {}
    foreach cell [get_lib_cells -quiet */$master] {
      foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] in {setup hold recovery removal}} {
          lappend pins [[$arc_set to] name]
        }
      }
    }
    set master_checks($master) [lsort -unique $pins]
  }
  return $master_checks($master)
}

proc pin_class {master pin} {
  global macro_masters clock_cells
  if {$master in $macro_masters} {
    return sram_input
  }
  if {$master in $clock_cells && $pin eq "GATE"} {
    return clock_gate_enable
  }
  switch -- $pin {
    D {return data}
    SCD {return scan_data}
    SCE {return scan_enable}
    RESET_B {return reset}
  }
  return other_$pin
}

# a channel's registers go by the channel's own unit, those of the channel itself by u_channel
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return top
  }
  set unit [lindex $parts 0]
  if {[string match g_channel* $unit] && [llength $parts] > 3} {
    set unit $unit.[lindex $parts 2]
  } elseif {[string match g_channel* $unit] && [llength $parts] == 3} {
    set unit $unit.[lindex $parts 1]
  }
  return $unit
}

# Forward through combinational cells to the first constrained pins. A sequential cell or
# a macro ends the walk on every pin it is reached at, its clock pin included.
proc endpoints_of {start} {
  global macro_masters
  set found {}
  set queue [list $start]
  set seen([$start getName]) 1
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [set net [$output getNet]] eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName] output_port]
        }
      }
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set next [$load getInst]
        set master [[$next getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {$master in $macro_masters || [llength [check_pins $master]]} {
          lappend found [list [$next getName] $pin [pin_class $master $pin]]
        } elseif {![info exists seen([$next getName])]} {
          set seen([$next getName]) 1
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

# hold cells, their chains and endpoints
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  error "no hold cells in $def"
}
foreach inst $hold_cells {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    switch -- [$iterm getIoType] {
      INPUT {lappend inputs $iterm}
      OUTPUT {lappend outputs $iterm}
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "$name has [llength $inputs] inputs and [llength $outputs] outputs"
  }
  set cell_master($name) [[$inst getMaster] getName]
  set hold_output($name) $name/[[[lindex $outputs 0] getMTerm] getName]
  set driver [[lindex $inputs 0] getNet]
  set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
  set hold_parent($name) {}
  if {$driver ne "NULL" && [regexp {^hold[0-9]+$} [[$driver getInst] getName]]} {
    set hold_parent($name) [[$driver getInst] getName]
  }
  set hold_ends($name) {}
  foreach entry [endpoints_of $inst] {
    lassign $entry inst_name pin class
    if {$inst_name eq "port"} {
      set port [get_ports -quiet $pin]
      if {[llength $port] != 1} {
        error "no port $pin"
      }
      set key [get_full_name $port]
      set unit port
    } else {
      set sta_pin [get_pins -quiet $inst_name/$pin]
      if {[llength $sta_pin] != 1} {
        error "no pin $inst_name/$pin"
      }
      set key [get_full_name $sta_pin]
      set unit [unit_of [get_full_name [$sta_pin instance]]]
    }
    lappend hold_ends($name) $key
    set endpoint_class($key) $class
    set endpoint_unit($key) $unit
    if {![info exists endpoint_object($key)]} {
      set endpoint_object($key) [expr {$inst_name eq "port" ? $port : $sta_pin}]
    }
  }
}
foreach inst $hold_cells {
  set name [$inst getName]
  set head $name
  set depth 0
  while {$hold_parent($head) ne ""} {
    set head $hold_parent($head)
    if {[incr depth] > [llength $hold_cells]} {
      error "hold cells in a loop at $name"
    }
  }
  set hold_chain($name) $head
}

# endpoints held by case analysis have no path in this mode
set timed_pins {}
foreach key [array names endpoint_object] {
  set object $endpoint_object($key)
  if {$endpoint_unit($key) ne "port" && [sta::pin_sim_logic_value $object] in {0 1}} {
    set constant_endpoint($key) 1
  } else {
    lappend timed_pins $object
  }
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# Slack, launch and capture of one path end, and the delay of each run of hold cells on it,
# from the first cell's input to the last one's output. Only the path end itself is read
# here: once a pin's arrival property has been read, the path ends of the last query are
# stale and the session crashes on them.
proc describe {end} {
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  set points [get_property $end points]
  set launch_pin {}
  set launch [ns [[lindex $points 0] arrival]]
  set capture_path [$end target_clk_path]
  if {$capture_path eq "NULL"} {
    error "no capture clock at [get_full_name [$end pin]]"
  }
  set port_end [[$end pin] is_top_level_port]
  set branch {}
  if {![$start is_top_level_port]} {
    set path_pins [lreverse [[$end path] pins]]
    set index [lsearch -exact [lmap pin $path_pins {get_full_name $pin}] $start_name]
    if {$index < 1} {
      error "no clock pin ahead of $start_name"
    }
    set launch_pin [lindex $path_pins $index-1]
    if {[get_full_name [$launch_pin instance]] ne [get_full_name [$start instance]]} {
      error "[get_full_name $launch_pin] is no clock pin of the startpoint $start_name"
    }
    set launch {}
    if {!$port_end} {
      foreach launch_side [lrange $path_pins 0 $index-1] capture_side [lreverse [$capture_path pins]] {
        if {$launch_side ne $capture_side} {
          break
        }
        set branch $launch_side
      }
    }
  }
  set runs {}
  set members {}
  foreach point $points {
    set pin_name [get_full_name [$point pin]]
    if {[regexp {^(hold[0-9]+)/} $pin_name -> cell]} {
      if {![llength $members]} {
        set first [$point arrival]
      }
      if {[lindex $members end] ne $cell} {
        lappend members $cell
      }
      set last [$point arrival]
    } elseif {[llength $members]} {
      foreach cell $members {
        dict set runs $cell [ns [expr {$last - $first}]]
      }
      set members {}
    }
  }
  return [dict create slack [ns [$end slack]] start $start_name launch_pin $launch_pin launch $launch \
    capture_pin [$capture_path pin] capture [ns [$capture_path arrival]] \
    branch $branch port_end $port_end runs $runs]
}

proc arrival {pin side} {
  global arrivals
  if {![info exists arrivals($pin,$side)]} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value]} {
      error "no $side arrival at [get_full_name $pin] ($value)"
    }
    set arrivals($pin,$side) $value
  }
  return $arrivals($pin,$side)
}

# Launch arrival at the startpoint's clock pin, whether both clock pins hang on one net, and
# the pessimism removed at the last pin the two clock paths share (late less early arrival).
proc complete {path} {
  global clock_net
  set capture_pin [dict get $path capture_pin]
  foreach pin [list [dict get $path launch_pin] $capture_pin] {
    if {$pin ne "" && ![info exists clock_net($pin)]} {
      set clock_net($pin) [get_full_name [get_nets -of_objects $pin]]
    }
  }
  set launch_pin [dict get $path launch_pin]
  set same_leaf port
  set branch [dict get $path branch]
  dict set path crpr [expr {$branch eq "" ? "-" : [format %.4f [expr {[arrival $branch max] - [arrival $branch min]}]]}]
  if {$launch_pin ne ""} {
    dict set path launch [format %.4f [arrival $launch_pin min]]
    if {![dict get $path port_end]} {
      set same_leaf [expr {$clock_net($launch_pin) eq $clock_net($capture_pin) ? "yes" : "no"}]
    }
    dict set path launch_pin [get_full_name $launch_pin]
  } else {
    dict set path launch_pin -
  }
  dict set path capture_pin [get_full_name $capture_pin]
  dict set path same_leaf $same_leaf
  return $path
}

# The clocks' periods have no common multiple in functional mode, so every query warns about
# it; the warning is dropped because the two clocks share no hold check.
suppress_message STA 1010

# worst hold path at every endpoint
set started [clock seconds]
set path_ends [find_timing_paths -path_delay min -to $timed_pins -group_path_count [llength $timed_pins] \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $path_ends {
  set key [get_full_name [$end pin]]
  if {![info exists endpoint_object($key)]} {
    error "path to $key, which no hold cell feeds"
  }
  set worst_path($key) [describe $end]
}
puts "hold cells: [llength $path_ends] of [llength $timed_pins] endpoints timed in [expr {[clock seconds] - $started}] s"

# Where the endpoint's worst path misses a hold cell, the cell's own worst path to it is
# found through its output.
set started [clock seconds]
set queries 0
foreach inst $hold_cells {
  set name [$inst getName]
  set missed 0
  foreach key $hold_ends($name) {
    if {[info exists worst_path($key)] && ![dict exists [dict get $worst_path($key) runs] $name]} {
      set missed 1
    }
  }
  if {!$missed} {
    continue
  }
  incr queries
  foreach end [find_timing_paths -path_delay min -through [get_pins $hold_output($name)] \
      -group_path_count [expr {[llength $hold_ends($name)] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set key [get_full_name [$end pin]]
    if {$key ni $hold_ends($name)} {
      error "path through $hold_output($name) to $key, which the walk from $name did not reach"
    }
    set through_path($name,$key) [describe $end]
  }
}
puts "hold cells: $queries cells off their endpoints' worst paths, timed through their outputs in [expr {[clock seconds] - $started}] s"

foreach key [array names worst_path] {
  set worst_path($key) [complete $worst_path($key)]
}
foreach key [array names through_path] {
  set through_path($key) [complete $through_path($key)]
}

# one row per hold cell and endpoint
set columns {cell master chain endpoint pin_class unit status slack endpoint_slack chain_delay \
  startpoint launch_pin launch capture_pin capture crpr same_leaf}
set out [open $out_file w]
puts $out "# corner $corner"
puts $out "# mode $mode"
puts $out "# layout $def"
puts $out "# hold cells [llength $hold_cells]"
puts $out [join $columns \t]
set rows 0
set counts {}
foreach inst $hold_cells {
  set name [$inst getName]
  set cell_ends $hold_ends($name)
  if {![llength $cell_ends]} {
    set cell_ends [list -]
  }
  foreach key $cell_ends {
    set row [list $name $cell_master($name) $hold_chain($name) $key]
    if {$key eq "-"} {
      lappend row - - no_endpoint - - - - - - - - - -
    } elseif {[info exists constant_endpoint($key)]} {
      lappend row $endpoint_class($key) $endpoint_unit($key) constant - - - - - - - - - -
    } else {
      lappend row $endpoint_class($key) $endpoint_unit($key)
      set path {}
      if {[info exists through_path($name,$key)]} {
        set path $through_path($name,$key)
      } elseif {[info exists worst_path($key)] && [dict exists [dict get $worst_path($key) runs] $name]} {
        set path $worst_path($key)
      }
      if {![llength $path]} {
        lappend row none - - - - - - - - - -
      } else {
        set endpoint_slack [dict get $worst_path($key) slack]
        lappend row timed [dict get $path slack] $endpoint_slack [dict get $path runs $name]
        foreach field {start launch_pin launch capture_pin capture crpr same_leaf} {
          lappend row [dict get $path $field]
        }
      }
    }
    puts $out [join $row \t]
    dict incr counts [lindex $row 6]
    incr rows
  }
}
puts $out "# rows $rows"
close $out
puts "hold cells: [llength $hold_cells] cells, $rows rows ($counts)"
