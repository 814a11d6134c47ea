source [file join [file dirname [info script]] common.tcl]

read_stage keepout

set db [ord::get_db]
set block [ord::get_db_block]

# every flip-flop becomes its scan twin under the same name; SCD and SCE are joined when the chains are
# stitched, so that timing-driven placement does not buffer scan_en for its own ends
set replaced 0
set area_before 0.0
set area_after 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set area_before [expr {$area_before + $area}]
  if {![dict exists $scan_cell_map [$master getName]]} {
    set area_after [expr {$area_after + $area}]
    continue
  }
  set scan_master [$db findMaster [dict get $scan_cell_map [$master getName]]]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  set area_after [expr {$area_after + [microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
  incr replaced
}
puts [format "scan: %d flip-flops replaced, standard-cell area %.0f -> %.0f um2" $replaced $area_before $area_after]

write_stage scan
