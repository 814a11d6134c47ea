# Setup and hold slack of sign-off's two modes at the slow and fast corners, for the finish stage of
# the base and the end of the revision's script; scripts/check_route_slack.py judges the lines.
#
# Each mode reads the sign-off constraints (MODE_SDC, with ZSM_MODE set to the mode's name) into a
# timer mode of its own, with a scene for each corner on that corner's libraries and extracted
# parasitics. The session's own scenes keep the layout mode's constraints, but commands afterwards
# take the last mode's scene, so this is the last report of a stage.
#
# report_mode_slack PREFIX {slow SPEF fast SPEF} prints, for func and then shift, one line a corner:
#   PREFIX MODE CORNER setup WNS x TNS y, hold WNS x TNS y ns
# where setup includes recovery and hold includes removal, as the timer counts them.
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
