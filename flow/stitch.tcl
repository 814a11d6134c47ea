source [file join [file dirname [info script]] common.tcl]

read_stage gplace

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [port_net $scan_enable_port]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock root: back through buffers, inverters and clock gates to a port
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots clock_cells
  set id [$net getId]
  if {[dict exists $clock_roots $id]} {
    return [dict get $clock_roots $id]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set clock_roots $id [$bterm getName]
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net [plain_name $net] has no driver"
  }
  set inst [$driver getInst]
  set inputs {}
  if {[[$inst getMaster] getName] in $clock_cells} {
    set inputs [list [$inst findITerm CLK]]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] != 1} {
    error "clock of net [plain_name $net] passes through [plain_name $inst]"
  }
  set root [clock_root [[lindex $inputs 0] getNet]]
  dict set clock_roots $id $root
  return $root
}

# scan flip-flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root [concat [center $inst] $inst]
}
foreach root [dict keys $domains] {
  if {![dict exists $scan_chain_clocks $root]} {
    error "flip-flops on clock $root have no chains"
  }
}

proc is_sync_first_stage {inst} {
  return [regexp $::sync_first_stage_pattern [plain_name $inst]]
}

# keep a synchronizer's first stage off either end of a chain
proc guard_ends {order} {
  set last [expr {[llength $order] - 1}]
  foreach index [list 0 $last] step {1 -1} {
    set other $index
    while {[is_sync_first_stage [lindex $order $other]]} {
      incr other $step
    }
    if {$other < 0 || $other > $last} {
      error "a chain of synchronizer stages only"
    }
    set first [lindex $order $index]
    lset order $index [lindex $order $other]
    lset order $other $first
  }
  return $order
}

# each domain is cut into columns of equal count; a chain runs north up the west half of its column
# and back south down the east half, so that both its ends lie near the south edge and its pins
set chains {}
set chain 0
foreach {root count} $scan_chain_clocks {
  if {![dict exists $domains $root]} {
    error "no flip-flops on clock $root"
  }
  set flops [lsort -integer -index 0 [dict get $domains $root]]
  set total [llength $flops]
  if {$total > $count * $scan_chain_max_length} {
    error "$total flip-flops on $root do not fit $count chains of $scan_chain_max_length"
  }
  set start 0
  for {set column 0} {$column < $count} {incr column} {
    set end [expr {($column + 1) * $total / $count}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $members] / 2}]
    set order {}
    foreach flop [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] {
      lappend order [lindex $flop 2]
    }
    foreach flop [lsort -integer -decreasing -index 1 [lrange $members $half end]] {
      lappend order [lindex $flop 2]
    }
    lappend chains [list $chain $root [guard_ends $order]]
    set start $end
    incr chain
  }
}
if {[llength $chains] != $scan_chain_count} {
  error "[llength $chains] chains planned, $scan_chain_count ports"
}

# drivers left without loads once a scan output leaves its tie
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dangling $input
  }
}

# stitch
set list_file [open [stage_dir stitch]/scan_chains.txt w]
foreach item $chains {
  lassign $item chain root order
  set previous [port_net scan_in\[$chain\]]
  set index 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block scan_chain${chain}_$index]
    }
    set previous [$q getNet]
    incr index
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie ne "NULL"} {
    remove_dangling $tie
  }

  set first [lindex $order 0]
  set last [lindex $order end]
  puts [format "scan: chain %2d on %-8s %5d flip-flops, from %s to %s" $chain $root [llength $order] \
    [plain_name $first] [plain_name $last]]
  puts $list_file "chain $chain $root [llength $order]"
  foreach inst $order {
    puts $list_file [plain_name $inst]
  }
  puts $list_file ""
}
close $list_file

# scan_en tree: loads in the order of a Hilbert curve, so that each group of loads is compact
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set bin [expr {max([$die dx], [$die dy]) / 1024.0 + 1}]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach item $chains {
  foreach inst [lindex $item 2] {
    lappend loads [$inst findITerm SCE]
  }
}
set ordered {}
foreach iterm $loads {
  lassign [center [$iterm getInst]] x y
  lappend ordered [list [hilbert_index 10 [expr {int($x / $bin)}] [expr {int($y / $bin)}]] $x $y $iterm]
}
set loads [lsort -integer -index 0 $ordered]
puts "scan: $scan_enable_port drives [llength $loads] pins"
if {[llength $loads] <= $scan_buffer_fanout} {
  foreach load $loads {
    [lindex $load 3] connect $scan_enable
  }
}

set buffer_master [$db findMaster $scan_buffer]
set level 0
while {[llength $loads] > $scan_buffer_fanout} {
  set next {}
  for {set start 0} {$start < [llength $loads]} {incr start $scan_buffer_fanout} {
    set group [lrange $loads $start [expr {$start + $scan_buffer_fanout - 1}]]
    set name scan_en_${level}_[expr {$start / $scan_buffer_fanout}]
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 3]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm X] connect $net
    set input [$buffer findITerm A]
    $input connect $scan_enable
    lappend next [list [lindex $group 0 0] $x $y $input]
  }
  puts "scan: $scan_enable_port tree level $level, [llength $next] buffers"
  set loads $next
  incr level
}

write_stage stitch
