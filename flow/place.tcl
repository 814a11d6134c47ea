source [file join [file dirname [info script]] common.tcl]

read_stage stitch

load_timing

# a buffer at every switching port, so that no port meets logic directly
buffer_ports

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
