# each of sign-off's modes gets a timer mode of its own, with its constraints and a scene for each
# corner. Commands afterwards take the last mode's scene, so this is the last report of a stage.
proc report_mode_slack {prefix spefs} {
  if {![info exists ::env(MODE_SDC)] || ![file readable $::env(MODE_SDC)]} {
    error "report_mode_slack: MODE_SDC names no readable constraints file"
  }
  foreach corner {slow fast} {
    read_spef -name parasitics_$corner [dict get $spefs $corner]
  }
  foreach mode {func shift} {
    set ::env(ZSM_MODE) $mode
    read_sdc -mode $mode $::env(MODE_SDC)
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs] -spef parasitics_$corner
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts [format "%s %s %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $prefix $mode $corner \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
  }
}
