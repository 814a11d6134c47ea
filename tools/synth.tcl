# gatesyn tools/synth.tcl THREADS OUT_DIR SDC RTL_FILES..
lassign $argv threads out_dir sdc
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

set_thread_count $threads

# libraries, slow corner
# the standard cells come first because the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# technology and views, for wire estimates in place of the wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells kept out of the netlist
# Scan flip-flops are swapped in by the layout, so every register is mapped
# to one of the plain flip-flops that have a scan twin (dfrbp and dfrbpq).
# Latches, three-state drivers, bus holders and the gate without a test
# enable have no place in this design, and delay cells are left to hold
# repair. sg13g2_dfrbp_2 stays barred as in the kit's flow platform.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_dlygate*
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_sighold
    sg13g2_lgcp_1
}

# registers
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_reset_inputs {rst_core_n presetn}
set_register_policy keep
set_keep_registers

# design and constraints
read_rtl -top zsm {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Logic is built against a late derate 5% above the sign-off one, as room for
# what placement and the clock tree lose. The macros keep the sign-off
# derate, because their read paths leave no logic to speed up.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells sg13g2_*]

# every instantiated clock gate stays, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/checks.txt
report_self_check > $out_dir/self_check.txt

# cell counts and areas
set standard_cells 0
set buffers 0
set inverters 0
set flops 0
set gates 0
set macros_placed 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros_placed
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr standard_cells
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    } elseif {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        incr gates
    }
}
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}
set summary [open $out_dir/area.txt w]
puts $summary "standard_cells $standard_cells"
puts $summary "standard_cells_without_buffers [expr {$standard_cells - $buffers}]"
puts $summary "buffers $buffers"
puts $summary "inverters $inverters"
puts $summary "flip_flops $flops"
puts $summary "clock_gates $gates"
puts $summary "macros $macros_placed"
puts $summary [format "standard_cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
close $summary

write_netlist $out_dir/netlist.v
