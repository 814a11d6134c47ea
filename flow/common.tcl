source [file join [file dirname [info script]] settings.tcl]

set_thread_count 8

proc stage_dir {stage} {
  set dir $::build_dir/$stage
  file mkdir $dir
  return $dir
}

proc read_stage {stage} {
  read_db $::build_dir/$stage/$::top_module.odb
}

# the DEF is the hand-off to the picture, the check and sign-off
proc write_stage {stage} {
  set dir [stage_dir $stage]
  write_db $dir/$::top_module.odb
  write_def $dir/$::top_module.def
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# odb escapes the brackets of flattened generate names
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_macro {path master} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $path.u_macro]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "no $master at $path"
  }
  return $inst
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Estimates take the platform's values per layer (setRC.tcl). Where the settings give fitted values
# (clock_wire_rc and signal_wire_rc), estimates from placement take those instead, with the capacitance
# of each corner's extraction; the settings give none at present.
proc set_wire_values {corners} {
  set ::env(MIN_ROUTING_LAYER) $::min_signal_layer
  set ::env(MAX_ROUTING_LAYER) $::max_signal_layer
  source $::platform_dir/setRC.tcl
  if {![info exists ::clock_wire_rc]} {
    return
  }
  foreach corner $corners {
    set scale [dict get $::corner_capacitance $corner]
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach {kind values} [list -clock $::clock_wire_rc -signal $::signal_wire_rc] {
      lassign $values resistance capacitance
      set_wire_rc $kind {*}$options -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# slow corner, the layout constraints and the wire values
proc load_timing {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_sdc $::env(FLOW_SDC)
  set_wire_values slow
}

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::site_name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $::site_name"
}

proc row_height {} {
  return [microns [[core_site] getHeight]]
}

proc macro_height {master} {
  return [microns [[[ord::get_db] findMaster $master] getHeight]]
}

# a facing pair: a mirrored macro below the channel, an upright one on the next row above it
proc pair_height {master} {
  set height [macro_height $master]
  return [expr {[snap_up [expr {$height + $::pair_channel}] 0 [row_height]] + $height}]
}

# the average banks hang from the core's north-east corner in two pairs
proc east_column_bottom {core_y core_height} {
  set height [expr {2 * [pair_height RM_IHPSG13_2P_512x32_c2_bm_bist] \
                      + [snap_up $::east_pair_gap 0 [row_height]]}]
  return [snap_down [expr {$core_y + $core_height - $height}] $core_y [row_height]]
}

# clock trees

proc center {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

# the ungated part of a tree: nets that the port reaches through tree buffers alone
proc tree_nets {port} {
  set queue [list [port_net $port]]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $::clock_buffers} {
        lappend queue [[$inst findITerm X] getNet]
      }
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

# A macro's lead is trimmed by delay buffers between its own clock buffer and the tree net that feeds it.
# SUFFIX keeps the names of each stage apart.
proc add_macro_delay {buffer master suffix} {
  set block [ord::get_db_block]
  set input [$buffer findITerm A]
  set tap [$input getNet]
  set name [$buffer getName]_$suffix[incr ::macro_delay_count]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
set macro_delay_count 0

# the delay buffer next above a macro's clock buffer comes out; the name, or nothing where there is none
proc remove_macro_delay {buffer} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match [$buffer getName]_delay* [[$driver getInst] getName]]} {
    return ""
  }
  set delay [$driver getInst]
  set name [$delay getName]
  set feed [[$delay findITerm A] getNet]
  # the feed keeps its pin count, so a stage that routes by pin count names it by hand
  dict set ::rewired [$feed getName] 1
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $feed
  $buffer setDoNotTouch 1
  $delay setDoNotTouch 0
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  return $name
}
set rewired {}

# The platform's wire values (setRC.tcl) set every via's resistance a tenth of the technology LEF's
# (2 ohm a cut on Via1 to Via4 for 20), and the extractor takes it from the database, so that the flow
# read clock leaves up to 0.3 ns earlier than sign-off's extraction, which uses the LEF's values (run
# 013). Each extraction therefore sets the cut layers back to the LEF's resistance first.
proc lef_cut_resistance {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  set cuts {}
  foreach {-> name body} [regexp -all -inline -line -- {^LAYER\s+(\S+)\s*$((?:\n(?!END\s).*)*)} $text] {
    if {[regexp -line {^\s*TYPE\s+CUT\s*;} $body] && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
      dict set cuts $name $ohms
    }
  }
  if {![dict size $cuts]} {
    error "no cut layer with a resistance in $lef"
  }
  return $cuts
}

proc extract_routed {} {
  set tech [ord::get_db_tech]
  dict for {name ohms} [lef_cut_resistance $::tech_lef] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no layer $name of $::tech_lef in the database"
    }
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::extraction_rules
}

# routed parasitics, one extraction with the capacitance scaled per corner
proc read_extracted {dir corners} {
  extract_routed
  set spef $dir/extracted.spef
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  file delete $spef
  foreach corner $corners {
    set scaled $dir/${::top_module}_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::corner_capacitance $corner] PF"]
    close $file
    read_spef -corner $corner $scaled
  }
}

# clock pins of each macro's capture flip-flops, by wrapper
proc macro_captures {} {
  set captures {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^(.*)\\.$::macro_capture_register\\\[\[0-9\]+\\\]" [plain_name $inst] -> wrapper]} {
      dict lappend captures $wrapper [get_pins [[$inst findITerm CLK] getName]]
    }
  }
  return $captures
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# late arrival of the capture flip-flops less that of the macro's clock, at the slow corner
proc macro_lead {inst captures} {
  set pins [dict get $captures [regsub {\.[^.]+$} [plain_name $inst] {}]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set clock [get_pins [[$inst findITerm [lindex $::macro_clock_pins 0]] getName]]
  return [expr {$sum / [llength $pins] - [get_property $clock arrival_max_rise]}]
}

# outputs that drive loads, so that a later change can be checked for cells left dangling
proc driven_outputs {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          dict set found [$inst getName] [[$iterm getMTerm] getName] 1
          break
        }
      }
    }
  }
  return $found
}

proc check_driven_outputs {before} {
  set block [ord::get_db_block]
  set dangling {}
  dict for {name pins} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach pin [dict keys $pins] {
      set net [[$inst findITerm $pin] getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads == 0} {
        lappend dangling $name/$pin
      }
    }
  }
  if {[llength $dangling]} {
    error "outputs left without loads: [lrange $dangling 0 19]"
  }
}

# cells' masters and places, and the pin count of every net, before an edit
proc layout_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $nets]
}

# nets whose pins changed or moved since the snapshot; their wires are routed again
proc touched_nets {snapshot} {
  lassign $snapshot cells nets
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set found [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] != [llength [$net getITerms]])} {
      dict set found $name $net
    }
  }
  return [dict values $found]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc count_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}

# a lead outside the window stops the flow unless the pending list carries it with its figure
proc lead_miss_listed {} {
  if {![file exists signoff/pending]} {
    return 0
  }
  set file [open signoff/pending]
  set listed [regexp -line {^macro_clock_lead\s} [read $file]]
  close $file
  return $listed
}
