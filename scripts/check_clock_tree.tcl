set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/scripts/layout_timing.tcl

set corner [env_corner CLOCK_TREE_CORNER]
# the specification budgets the slow and fast corners; the typical one is measured for the
# chip's tree and judged against no budget
set judged [expr {$corner ne "typ"}]
set mode $::env(ZSM_MODE)
set layout $::env(CLOCK_TREE_LAYOUT)
set report $::env(CLOCK_TREE_REPORT)

# budgets
foreach name {clock_spread_limit clock_insertion_limit macro_clock_lead macro_clock_lead_fast} {
  if {![info exists $name]} {
    error "flow/settings.tcl does not set $name, so the clock tree has no budget"
  }
}
foreach name {clock_spread_limit clock_insertion_limit} {
  if {$judged && ![dict exists [set $name] $corner]} {
    error "$name in flow/settings.tcl has no entry for the $corner corner"
  }
}
set lead_window [expr {$corner eq "fast" ? $macro_clock_lead_fast : $macro_clock_lead}]
lassign $lead_window lead_low lead_high

# layout and timing views
lassign [load_layout_timing $layout $corner] def spef

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  foreach name {clock_spread_limit clock_insertion_limit} {
    if {$judged && ![dict exists [set $name] $corner $clock]} {
      error "$name in flow/settings.tcl has no entry for $clock at the $corner corner"
    }
  }
}

set problems {}

# an arrival that is missing or not a number ends the check rather than skewing a figure
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    error "no $side arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

proc pin_clocks {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# flip-flop clock pins by clock
set late {}
set early {}
set captures {}
set earliest {}
set latest {}
set clocked 0
foreach clock $clocks {
  set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  if {[llength $falling]} {
    lappend problems "[llength $falling] registers capture on the falling edge of $clock"
  }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} {
      continue
    }
    set name [get_full_name $pin]
    set value [arrival $pin max]
    dict lappend late $clock $value
    dict lappend early $clock [arrival $pin min]
    incr clocked
    if {![dict exists $latest $clock] || $value > [lindex [dict get $latest $clock] 1]} {
      dict set latest $clock [list $name $value]
    }
    if {![dict exists $earliest $clock] || $value < [lindex [dict get $earliest $clock] 1]} {
      dict set earliest $clock [list $name $value]
    }
    if {[regexp "^(.*)\\.$macro_capture_register\\\[\[0-9\]+\\\]" $name -> wrapper]} {
      dict lappend captures $wrapper [list $clock $value]
    }
  }
  if {![dict exists $late $clock]} {
    lappend problems "no flip-flops on $clock"
  }
}

set flops 0
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell ref_name] ni $macro_masters} {
    incr flops
  }
}
if {$flops != $clocked} {
  lappend problems "[expr {$flops - $clocked}] of $flops flip-flops have no rising clock edge"
}

# clock gates
set gate_late {}
set gate_early {}
foreach master $clock_cells {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set gate_clocks [pin_clocks $pin]
    if {[llength $gate_clocks] != 1} {
      lappend problems "[get_full_name $pin] has clocks {$gate_clocks}, not one"
      continue
    }
    dict lappend gate_late $gate_clocks [arrival $pin max]
    dict lappend gate_early $gate_clocks [arrival $pin min]
  }
}

# SRAM clock pins against the mean of their capture flip-flops
set macros {}
foreach master $macro_masters {
  lappend macros {*}[get_cells -quiet -filter "ref_name == $master" *]
}
if {![llength $macros]} {
  lappend problems "no SRAM macros"
}
set leads {}
foreach cell $macros {
  set name [get_full_name $cell]
  set wrapper [regsub {\.[^.]+$} $name {}]
  if {![dict exists $captures $wrapper]} {
    lappend problems "no $macro_capture_register flip-flops beside $name"
    continue
  }
  set capture_clocks [lsort -unique [lmap entry [dict get $captures $wrapper] {lindex $entry 0}]]
  if {[llength $capture_clocks] != 1} {
    lappend problems "the flip-flops that capture $name run on {$capture_clocks}"
    continue
  }
  set capture_arrivals [lmap entry [dict get $captures $wrapper] {lindex $entry 1}]
  set capture [lindex [summary $capture_arrivals] 3]
  set found 0
  foreach pin_name $macro_clock_pins {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
    if {![llength $pin]} {
      continue
    }
    incr found
    set pin_clocks [pin_clocks $pin]
    if {$pin_clocks ne $capture_clocks} {
      lappend problems "$name/$pin_name has clocks {$pin_clocks}, its capture flip-flops $capture_clocks"
      continue
    }
    set clock_arrival [arrival $pin max]
    set lead [expr {$capture - $clock_arrival}]
    lappend leads [list $name/$pin_name $clock_arrival [llength $capture_arrivals] $capture $lead]
  }
  if {!$found} {
    lappend problems "$name has none of the clock pins $macro_clock_pins"
  }
}

# report
set out [open $report w]
puts $out "clock tree at the $corner corner in mode $mode"
puts $out "layout $def"
puts $out "parasitics $spef"
puts $out ""
puts $out "flip-flop clock arrival (ns)"
puts $out [format "%-10s %7s %8s %8s %8s %8s   %8s %8s %8s %8s" clock count \
  "late min" "max" "spread" "mean" "early min" "max" "spread" "mean"]
foreach clock $clocks {
  if {[dict exists $late $clock]} {
    puts $out [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f   %8.3f %8.3f %8.3f %8.3f" $clock \
      [llength [dict get $late $clock]] {*}[summary [dict get $late $clock]] {*}[summary [dict get $early $clock]]]
  }
}
puts $out ""
foreach clock $clocks {
  foreach {label extremes} [list earliest $earliest latest $latest] {
    if {[dict exists $extremes $clock]} {
      puts $out [format "%-10s %-8s %8.3f  %s" $clock $label [lindex [dict get $extremes $clock] 1] \
        [lindex [dict get $extremes $clock] 0]]
    }
  }
}
puts $out ""
puts $out "clock gate arrival (ns)"
puts $out [format "%-10s %7s %8s %8s %8s %8s   %8s %8s %8s %8s" clock count \
  "late min" "max" "spread" "mean" "early min" "max" "spread" "mean"]
foreach clock $clocks {
  if {[dict exists $gate_late $clock]} {
    puts $out [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f   %8.3f %8.3f %8.3f %8.3f" $clock \
      [llength [dict get $gate_late $clock]] {*}[summary [dict get $gate_late $clock]] \
      {*}[summary [dict get $gate_early $clock]]]
  }
}
puts $out ""
puts $out "SRAM clock lead over the capture flip-flops, late arrival (ns)"
puts $out [format "%-52s %8s %9s %8s %8s  %s" "clock pin" arrival captures mean lead result]
set outside {}
foreach entry $leads {
  lassign $entry pin clock_arrival count capture lead
  set result [expr {$judged ? "ok" : "measured"}]
  if {$judged && ($lead < $lead_low || $lead > $lead_high)} {
    set result outside
    lappend outside $pin
  }
  puts $out [format "%-52s %8.3f %9d %8.3f %8.3f  %s" $pin $clock_arrival $count $capture $lead $result]
}
puts $out ""

# figures against the budgets
set rows {}
foreach clock $clocks {
  if {![dict exists $late $clock]} {
    continue
  }
  lassign [summary [dict get $late $clock]] low high spread mean
  if {$judged} {
    set limit [dict get $clock_spread_limit $corner $clock]
    lappend rows [list "$clock spread" $spread [format "at most %.3f" $limit] [expr {$spread <= $limit}]]
    set limit [dict get $clock_insertion_limit $corner $clock]
    lappend rows [list "$clock insertion" $high [format "at most %.3f" $limit] [expr {$high <= $limit}]]
  } else {
    lappend rows [list "$clock spread" $spread none -1]
    lappend rows [list "$clock insertion" $high none -1]
  }
}
if {[llength $leads]} {
  lassign [summary [lmap entry $leads {lindex $entry 4}]] lowest highest
  if {$judged} {
    set window [format "%.3f to %.3f" $lead_low $lead_high]
    lappend rows [list "sram lead lowest" $lowest $window [expr {$lowest >= $lead_low && $lowest <= $lead_high}]]
    lappend rows [list "sram lead highest" $highest $window [expr {$highest >= $lead_low && $highest <= $lead_high}]]
  } else {
    lappend rows [list "sram lead lowest" $lowest none -1]
    lappend rows [list "sram lead highest" $highest none -1]
  }
}
set over {}
puts $out [format "%-20s %8s  %-16s %s" figure value budget result]
foreach row $rows {
  lassign $row figure value budget within
  set result [dict get {1 ok 0 over -1 measured} $within]
  puts $out [format "%-20s %8.3f  %-16s %s" $figure $value $budget $result]
  if {$within == 0} {
    lappend over $figure
  }
}
puts $out ""

foreach problem $problems {
  puts $out "not measured: $problem"
}
foreach pin $outside {
  puts $out "lead outside $lead_low to $lead_high ns: $pin"
}
if {[llength $problems] || [llength $over]} {
  puts $out "result: fail"
} else {
  puts $out "result: pass"
}
close $out
