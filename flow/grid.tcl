source [file join [file dirname [info script]] common.tcl]

read_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# rails and upright straps with via stacks down to the rails; the straps are the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# the SRAMs' supply pins run upright on Metal4: cross them on Metal5 and join the straps above
define_pdn_grid -name sram -macro -cells $macro_masters -orient {R0 MX}
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage grid
