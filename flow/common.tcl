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

# slow corner, the layout constraints and the platform's wire values
proc load_timing {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_sdc $::env(FLOW_SDC)
  set ::env(MIN_ROUTING_LAYER) $::min_signal_layer
  set ::env(MAX_ROUTING_LAYER) $::max_signal_layer
  source $::platform_dir/setRC.tcl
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
