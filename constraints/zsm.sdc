# ZSM_MODE selects func (the default), shift or layout. The layout flow times
# the scan paths at the functional clocks with scan_en and test_mode free, so
# that its hold repair also covers the shift paths.
set mode func
if {[info exists ::env(ZSM_MODE)]} {
    set mode $::env(ZSM_MODE)
}
if {$mode ni {func shift layout}} {
    error "ZSM_MODE must be func, shift or layout, not $mode"
}

# clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set apb_period 40.0
} else {
    set core_period 7.692
    set apb_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]

if {$mode eq "shift"} {
    set_clock_uncertainty -setup 0.6 [get_clocks {clk_core pclk}]
    set_clock_uncertainty -hold 0.05 [get_clocks {clk_core pclk}]
} else {
    set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
    set_clock_uncertainty -setup 0.6 [get_clocks pclk]
    set_clock_uncertainty -hold 0.05 [get_clocks pclk]
}

# test controls
if {$mode eq "func"} {
    # functional operation holds the scan muxes and clock gate test pins off
    set_case_analysis 0 [get_ports scan_en]
    # functional operation keeps both reset synchronizers in the path
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # the chains shift through the scan muxes and open clock gates
    set_case_analysis 1 [get_ports scan_en]
    # the tester drives both resets directly, bypassing their synchronizers
    set_case_analysis 1 [get_ports test_mode]
}

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trace_tdata* trace_tvalid trace_tlast}]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# antenna streams
set antenna_inputs [get_ports {ant0_* ant1_* ant2_* ant3_*}]
set_input_delay {*}$core_clock -max 3.1 $antenna_inputs
set_input_delay {*}$core_clock -min 0.0 $antenna_inputs

# trace stream
set trace_outputs [get_ports {trace_tdata* trace_tvalid trace_tlast}]
set_input_delay {*}$core_clock -max 3.8 [get_ports trace_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports trace_tready]
set_output_delay {*}$core_clock -max 3.8 $trace_outputs
set_output_delay {*}$core_clock -min 0.0 $trace_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan ports
# Chain 23 runs on pclk and the other chains on clk_core. Each chain end has
# a fifth of its clock period outside the block.
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend scan_core_inputs "scan_in\[$chain\]"
    lappend scan_core_outputs "scan_out\[$chain\]"
}
set scan_core_budget [expr {0.2 * $core_period}]
set_input_delay {*}$core_clock -max $scan_core_budget [get_ports $scan_core_inputs]
set_input_delay {*}$core_clock -min 0.0 [get_ports $scan_core_inputs]
set_output_delay {*}$core_clock -max $scan_core_budget [get_ports $scan_core_outputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $scan_core_outputs]

set scan_apb_budget [expr {0.2 * $apb_period}]
set_input_delay {*}$apb_clock -max $scan_apb_budget [get_ports {scan_in[23]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb_clock -max $scan_apb_budget [get_ports {scan_out[23]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[23]}]

# test controls in the layout flow
if {$mode eq "layout"} {
    set_input_delay {*}$core_clock -max $scan_core_budget [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
}

# clock domain crossings
# pclk and clk_core are asynchronous and meet only in the APB bridge: the
# request and acknowledge synchronizers, the synchronized core reset state,
# and the held address, write data and read data that the synchronizers
# qualify. Every such path is bounded to one functional clk_core period,
# whatever the mode, so that a held word has settled before the synchronized
# handshake lets the other side read it.
set crossing_delay 7.692

# bound on the crossings from pclk into clk_core
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]

# bound on the crossings from clk_core into pclk
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]

# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# asynchronous resets
# Both resets are asynchronous pins. In functional mode they reach only their
# synchronizers, and with test_mode at 1 they reach every register of their
# clock directly. Their release is bounded like a crossing.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {rst_core_n presetn}]

# an asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_core_n presetn}]
