source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $top_module

set db [ord::get_db]
set block [ord::get_db_block]

# cell area as it will be after scan replacement
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr macro_count
    continue
  }
  if {[dict exists $scan_cell_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_cell_map [$master getName]]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {abs($macro_area - $expected_macro_area_um2) > 0.001e6} {
  error "macro area [format %.0f $macro_area] um2 differs from the plan's $expected_macro_area_um2"
}

# core = cells at the target utilization + macros + keep-out
set keepout_area [expr {$keepout_size * $keepout_size}]
set core_area [expr {$cell_area / $target_utilization + $macro_area + $keepout_area}]

# die height from (aspect * h - 2 mx) * (h - 2 my) = core area
set site [core_site]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set b [expr {2 * $core_margin_x + 2 * $die_aspect * $core_margin_y}]
set c [expr {4 * $core_margin_x * $core_margin_y - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4 * $die_aspect * $c)) / (2 * $die_aspect)}]
set row_count [expr {int(ceil(($die_height - 2 * $core_margin_y) / $row_height))}]
set core_height [expr {$row_count * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set site_count [expr {int(ceil(($die_aspect * $die_height - 2 * $core_margin_x) / $site_width))}]
set core_width [expr {$site_count * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]

puts [format "floorplan: cells %d (%d flip-flops), cell area %.0f um2 after scan replacement" \
  [expr {[llength [$block getInsts]] - $macro_count}] $flop_count $cell_area]
puts [format "floorplan: %d macros, %.0f um2; keep-out %.0f um2" $macro_count $macro_area $keepout_area]
puts [format "floorplan: core needed %.0f um2, core %.2f x %.2f um = %.0f um2" \
  $core_area $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "floorplan: die %.2f x %.2f um = %.3f mm2, aspect %.4f, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
  [expr {100 * $cell_area / ($core_width * $core_height - $macro_area - $keepout_area)}]]
# an oversized die is built all the same, so that the stages behind can go on; the floorplan check fails it
if {$die_width * $die_height > $max_die_area_um2} {
  puts [format "floorplan: WARNING die of %.0f um2 exceeds the limit of %.0f um2" \
    [expr {$die_width * $die_height}] $max_die_area_um2]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach {layer offset pitch} $top_tracks {
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

# pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span {center width} {
  return [format "%.2f-%.2f" [expr {$center - $width / 2.0}] [expr {$center + $width / 2.0}]]
}

set mid_x [expr {$die_width / 2}]
set mid_y [expr {$die_height / 2}]

set_io_pin_constraint -pin_names {clk_core rst_core_n} -region left:[span $mid_y $clock_pin_span]
set_io_pin_constraint -pin_names [ports_matching {ant*}] -region left:[span $mid_y $ant_pin_span]

set_io_pin_constraint -pin_names {pclk presetn} -region top:[span $mid_x $clock_pin_span]
set_io_pin_constraint -pin_names [ports_matching {apb_*}] -region top:[span $mid_x $apb_pin_span]

# trace pins stay below the average banks, which hang from the north-east corner
set east_bottom [east_column_bottom $core_margin_y $core_height]
set trace_top [expr {min($mid_y + $trace_pin_span / 2.0, $east_bottom - 2 * $macro_halo)}]
set_io_pin_constraint -pin_names [ports_matching {trace_*}] \
  -region right:[format "%.2f-%.2f" [expr {$trace_top - $trace_pin_span}] $trace_top]

# scan pins share the south edge west of the keep-out, a slot per chain and scan_en in the middle
set groups {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_chain_count / 2} {
    lappend groups [list $scan_enable_port test_mode]
  }
  lappend groups [list scan_in\[$chain\] scan_out\[$chain\]]
}
set south_end [expr {$die_width - $keepout_size - $pin_corner_avoidance}]
set slot [expr {($south_end - $pin_corner_avoidance) / [llength $groups]}]
set center [expr {$pin_corner_avoidance + $slot / 2.0}]
foreach group $groups {
  set_io_pin_constraint -pin_names $group -region bottom:[span $center $slot]
  set center [expr {$center + $slot}]
}

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver \
  -corner_avoidance $pin_corner_avoidance \
  -exclude bottom:[format "%.2f-%.2f" [expr {$die_width - $keepout_size}] $die_width] \
  -exclude right:0-$keepout_size

write_stage floorplan
