source [file join [file dirname [info script]] common.tcl]

read_stage grid
load_timing

set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_placement -timing_driven -routability_driven -density $place_density -pad_left $place_pad_left -pad_right $place_pad_right

write_stage gplace
