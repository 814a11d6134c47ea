source [file join [file dirname [info script]] common.tcl]

read_stage stitch

load_timing

# a buffer at every switching port, so that no port meets logic directly
buffer_ports

# buffer_ports leaves the reset inputs out, so each gets a buffer by name, kept
# through the later repairs
foreach port $reset_ports {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  set place [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set buffer [insert_buffer -net [get_nets $port] -buffer_cell $reset_port_buffer -location $place \
    -buffer_name ${port}_port_buf -net_name ${port}_buffered]
  [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
  puts "place: $port buffered by [get_full_name $buffer]"
}

# slew, capacitance and fanout limits, long nets buffered
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage place
file copy -force [stage_dir stitch]/scan_chains.txt [stage_dir place]/scan_chains.txt

# functional mode at the slow corner, wires estimated from placement; the derates come with the constraints
foreach {port value} $func_case_analysis {
  set_case_analysis $value [get_ports $port]
}
estimate_parasitics -placement

set report [stage_dir place]/timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_worst_slack -max
report_tns
