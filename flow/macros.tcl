source [file join [file dirname [info script]] common.tcl]

read_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set site_width [microns [[core_site] getWidth]]
set row [row_height]

proc macro_width {master} {
  return [microns [[[ord::get_db] findMaster $master] getWidth]]
}

proc place {path master x y orient} {
  set inst [find_macro $path $master]
  set x [snap_down $x $::core_x0 $::site_width]
  set y [snap_down $y $::core_y0 $::row]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[microns [$box xMin]] < $::core_x0 || [microns [$box xMax]] > $::core_x1
      || [microns [$box yMin]] < $::core_y0 || [microns [$box yMax]] > $::core_y1} {
    error "$path does not fit the core"
  }
}

# pins of both macros face the channel between them
proc place_pair {upper lower master x y} {
  place $lower $master $x $y MX
  place $upper $master $x [expr {$y + [pair_height $master] - [macro_height $master]}] R0
}

set wide RM_IHPSG13_2P_512x32_c2_bm_bist
set narrow RM_IHPSG13_2P_512x16_c2_bm_bist
set delay RM_IHPSG13_2P_256x32_c2_bm_bist
set delay_short RM_IHPSG13_1P_64x64_c2_bm_bist
set window RM_IHPSG13_1P_256x16_c2_bm_bist

# average banks in the north-east corner, channel 0 on top, with a corridor along the east edge
# that takes their read data down to the readout
set east_x [expr {$core_x1 - $east_edge_channel - [macro_width $wide]}]
set east_y [east_column_bottom $core_y0 [expr {$core_y1 - $core_y0}]]
set pair_gap [snap_up $east_pair_gap 0 $row]
place_pair u_power.g_bank\[2\].u_avg u_power.g_bank\[3\].u_avg $wide $east_x $east_y
place_pair u_power.g_bank\[0\].u_avg u_power.g_bank\[1\].u_avg $wide $east_x \
  [expr {$east_y + [pair_height $wide] + $pair_gap}]
if {$east_y - $macro_halo < $keepout_size} {
  error "the average banks reach into the keep-out"
}

# middle column, north to south: master, x, and the upper and lower macro of a pair
set middle_x1 [expr {$east_x - $column_channel_east}]
set middle_x0 [expr {$middle_x1 - [macro_width $delay_short]}]
set stack [list \
  [list $narrow [expr {$middle_x1 - [macro_width $narrow]}] u_power.g_bank\[0\].u_max u_power.g_bank\[1\].u_max] \
  [list $window $middle_x0 u_sched.u_window.u_ram] \
  [list $delay [expr {$middle_x0 + ([macro_width $delay_short] - [macro_width $delay]) / 2}] \
     u_fft.u_delay256 u_fft.u_delay128] \
  [list $delay_short $middle_x0 u_fft.u_delay64] \
  [list $narrow [expr {$middle_x1 - [macro_width $narrow]}] u_power.g_bank\[2\].u_max u_power.g_bank\[3\].u_max]]

proc stack_height {item} {
  set master [lindex $item 0]
  if {[llength $item] == 4} {
    return [pair_height $master]
  }
  return [macro_height $master]
}

set used 0.0
foreach item $stack {
  set used [expr {$used + [stack_height $item]}]
}
set free [expr {$core_y1 - $core_y0 - $middle_top_space - $used}]
set gap [snap_down [expr {$free / [llength $stack]}] 0 $row]
if {$gap < 2 * $macro_halo} {
  error "the middle column leaves only [format %.1f $gap] um between macros"
}
set top [expr {$core_y1 - $middle_top_space}]
foreach item $stack {
  set y [snap_down [expr {$top - [stack_height $item]}] $core_y0 $row]
  lassign $item master x upper lower
  if {$lower ne ""} {
    place_pair $upper $lower $master $x $y
  } else {
    place $upper $master $x $y R0
  }
  set top [expr {$y - $gap}]
}

# frame buffers: one pair beside each channel's band, channel 0 at the north
set fbuf_x [expr {$middle_x0 - $column_channel_west - [macro_width $wide]}]
set band [expr {($core_y1 - $core_y0) / $num_channels}]
if {$band < [pair_height $wide] + 2 * $macro_halo} {
  error "a channel's band of [format %.1f $band] um cannot hold its frame buffers"
}
for {set channel 0} {$channel < $num_channels} {incr channel} {
  set center [expr {$core_y1 - ($channel + 0.5) * $band}]
  place_pair g_channel\[$channel\].u_channel.u_fbuf.u_buf0 g_channel\[$channel\].u_channel.u_fbuf.u_buf1 $wide \
    $fbuf_x [expr {$center - [pair_height $wide] / 2}]
}
puts [format "macros: west band %.1f um wide, middle column %.1f to %.1f um, gaps %.1f um" \
  [expr {$fbuf_x - $core_x0}] $middle_x0 $middle_x1 $gap]

# every macro must have been placed above
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "macro [plain_name $inst] has no place in the plan"
    }
    set box [$inst getBBox]
    puts [format "macro %-45s %-32s %9.3f %9.3f %s" [plain_name $inst] [[$inst getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
  }
}

# halos: no cells and no rows next to a macro; LOCKED is written to the DEF as FIXED
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

write_stage macros
