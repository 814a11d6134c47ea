source [file join [file dirname [info script]] common.tcl]

read_stage place

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_layer_adjustment
global_route -allow_congestion -verbose -congestion_report_file [stage_dir place]/congestion.rpt
