set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/scripts/layout_timing.tcl

set layout $::env(WIRE_LAYOUT)
set out $::env(WIRE_OUT)
set values $::env(WIRE_VALUES)
if {$values ni {platform fitted trial}} {
  error "WIRE_VALUES must be platform, fitted or trial, not $values"
}
file mkdir $out

lassign [load_layout $layout slow] def spef
set ::env(MIN_ROUTING_LAYER) $min_signal_layer
set ::env(MAX_ROUTING_LAYER) $max_signal_layer
source $platform_dir/setRC.tcl
# a trial times the estimate with the values per um in WIRE_CLOCK_RC and WIRE_SIGNAL_RC (kohm and pF),
# the capacitance scaled as the slow corner's extraction
if {$values eq "trial"} {
  foreach {kind variable} {-clock WIRE_CLOCK_RC -signal WIRE_SIGNAL_RC} {
    lassign $::env($variable) resistance capacitance
    set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * [dict get $corner_capacitance slow]}]
  }
}
# fitted times the estimate with the flow's own values from the settings, as the stages before
# routing use them
if {$values eq "fitted"} {
  if {![info exists clock_wire_rc] || ![info exists signal_wire_rc]} {
    error "WIRE_VALUES=fitted: the settings give no clock_wire_rc and signal_wire_rc"
  }
  foreach {kind pair} [list -clock $clock_wire_rc -signal $signal_wire_rc] {
    lassign $pair resistance capacitance
    set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * [dict get $corner_capacitance slow]}]
  }
}

set ::env(ZSM_MODE) func
set ::clock_tree_built 1
read_sdc $repo/constraints/zsm.sdc
set_propagated_clock [all_clocks]

# registers of clk_core with the leaf net at their clock pin
set sinks {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {[string match RM_* [get_property [$pin instance] ref_name]]} {
    continue
  }
  lappend sinks $pin [get_full_name [$pin net]]
}
if {[llength $sinks] == 0} {
  error "no register of clk_core"
}

proc arrivals {sinks} {
  set found {}
  foreach {pin net} $sinks {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend found $value
  }
  return $found
}

set extracted [arrivals $sinks]
estimate_parasitics -placement -spef_file $out/estimate.spef
set estimated [arrivals $sinks]

set file [open $out/arrivals.tsv.part w]
puts $file "pin\tleaf\textracted\testimated"
foreach {pin net} $sinks routed $extracted estimate $estimated {
  puts $file "[get_full_name $pin]\t$net\t$routed\t$estimate"
}
close $file

# nets of the clock trees, as the tree builder marks them
set file [open $out/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $file [$net getName]
  }
}
close $file

# the wire values in use, per unit length
set file [open $out/wire_values.tsv w]
foreach kind {signal clock} {
  set short [expr {$kind eq "clock" ? "clk" : "signal"}]
  puts $file "$kind\t[est::wire_${short}_resistance [sta::cmd_scene]]\t[est::wire_${short}_capacitance [sta::cmd_scene]]"
}
puts $file "scale\t[dict get $corner_capacitance slow]\t[dict get $corner_capacitance slow]"
close $file
puts "wire correlation: [expr {[llength $sinks] / 2}] registers, values $values"
file rename -force $out/arrivals.tsv.part $out/arrivals.tsv
