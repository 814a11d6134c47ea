source [file join [file dirname [info script]] common.tcl]

read_stage eco

filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage fill
