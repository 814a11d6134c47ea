# platform
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_lefs {}
set slow_libs [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set site_name CoreSite
set top_module zsm

# build folders, one per stage
set build_dir build/zsm
if {[info exists ::env(LAYOUT_BUILD_DIR)]} {
  set build_dir $::env(LAYOUT_BUILD_DIR)
}

# floorplan
set target_utilization 0.62
set die_aspect 1.3
set max_die_area_um2 7.0e6
set expected_macro_area_um2 2.433e6
set core_margin_x 10.08
set core_margin_y 11.34

# routing layers and tracks
set min_signal_layer Metal2
set max_signal_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_tracks {
  TopMetal1 1.46 2.28
  TopMetal2 2.0 4.0
}

# pins
set pin_layers_hor {Metal3 Metal5}
set pin_layers_ver {Metal2 Metal4}
set pin_corner_avoidance 20
set ant_pin_span 600
set apb_pin_span 300
set trace_pin_span 200
set clock_pin_span 16

# keep-out at the south-east corner of the die
set keepout_size 250.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# macros
set num_channels 4
set macro_halo 10.0
set pair_channel 70.0
set column_channel_west 150.0
set column_channel_east 120.0
set east_edge_channel 60.0
set middle_top_space 150.0
set east_pair_gap 20.0
set row_min_width 40.0

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.0
# under the shortest row piece less a strap, so that every piece of rail crosses a strap of each net
set strap_pitch 36.0
set strap_offset 12.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 40.0
# with VDD first at this offset, a VDD strap crosses both the periphery (VDD!) and the array (VDDARRAY!)
# pins of every macro in R0 and MX, down to the 64x64 whose array pins are only 19 um tall
set macro_strap_offset 15.0

# scan
set scan_cell_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chain_count 24
set scan_chain_max_length 1480
set scan_chain_clocks {clk_core 23 pclk 1}
set scan_buffer sg13g2_buf_4
set scan_buffer_fanout 8
set sync_first_stage_pattern {(^|\.)stage1_q(\[[0-9]+\])?(\$|_reg|$)}
set clock_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

# global placement
set place_density 0.80
set place_pad_left 1
set place_pad_right 1

# congestion at placement
set route_layer_adjustment 0.3

# port buffers
set reset_ports {rst_core_n presetn}
set reset_port_buffer sg13g2_buf_2

# timing after placement
set func_case_analysis {scan_en 0 test_mode 0}

# timing corners, the SRAMs' fast views at -55 C
set fast_libs [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set typ_libs [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend typ_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# timing repair after placement, within 5% of the clk_core period before the tree
set resize_setup_margin 0.1
set placed_slack_limit -0.385

# clock trees
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_fanout 8
set clock_max_skew 0.2
set macro_clock_pins {A_CLK B_CLK}
set macro_capture_register rd_data_q
set macro_clock_lead {0.3 0.5}
set macro_clock_lead_fast {0.1 0.3}
# the tree aims inside the window with room, since routing moved the leads by -0.18 to +0.16 ns (runs 007, 008)
set macro_clock_lead_tree {0.33 0.43}
# The balance steps keep the fast corner's early lead this far inside its window, below and above:
# delay buffers shrink more than the captures' branch at the fast corner (run 012: 0.078 ns from
# 0.302 ns slow), and the clock tree check reads the fast corner's late arrivals, which the late
# derate of the cells puts further apart than the early ones that the balance reads (run 014: 0.302 ns
# late on a lead that the balance had left at most 0.261 ns early).
set macro_clock_lead_fast_room {0.03 0.05}
# register arrival spread and latest arrival, by corner, measured on the final layout
set clock_spread_limit {slow {clk_core 0.35 pclk 0.10} fast {clk_core 0.20 pclk 0.05}}
set clock_insertion_limit {slow {clk_core 3.4 pclk 1.3} fast {clk_core 1.5 pclk 0.6}}
set macro_clock_buffer sg13g2_buf_8
# A macro's feed from a tree net farther than this (um, driver to macro buffer) gets a buffer of its
# own beside the net's driver, so that the long wire to the macro loads that buffer and not the tree.
set macro_tap_distance 200
set macro_tap_buffer sg13g2_buf_8
# first guess of the macro buffer's delay at the slow corner
set macro_buffer_delay 0.1
set spare_leaf_modules {u_power u_regs}
set spare_leaf_slots 3
set spare_leaf_name clk_core_spare_leaf
# setup repair after the tree and at global route aims past the extracted wires, which read 0.35 ns worse
# than the platform's wire values that the estimates use (run 007)
set setup_margin 0.3
# replaces the SDC's 0.05 ns hold uncertainty at the SRAM clock pins during hold repair, so that their inputs
# keep 0.07 ns of hold margin over the registers'
set macro_hold_uncertainty 0.12

# global route
set grt_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
# percent of the slew and capacitance limits kept in hand for the extracted wires
set grt_slew_margin 20
set grt_cap_margin 20

# detailed route
set route_end_iteration 64
# decap on a fifth of the free sites, the rest kept for the repairs after routing and for the revision
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.2
set decap_supply_voltage 1.08

# balance of clk_core on the routed wires: early branches are delayed until the registers lie within
# the aim of the latest at the slow corner, give or take the tolerance, by copies of the branch's own
# buffer (the buffer below ahead of a clock gate), in rounds that each route and extract again
set balance_buffer sg13g2_buf_1
set balance_spread_aim 0.15
set balance_tolerance 0.02
set balance_rounds 5

# timing repair on extracted wires after routing; the new wires are estimates. Setup is repaired with
# 0.12 ns in hand: with 0.05 ns, flows that repair hold only here ended at +0.063 to +0.076 ns slow
# (run 013, I1 and R1), under the 0.10 ns that the area recovery aims at, and with 0.12 ns at +0.127 ns
# (R3).
set eco_rounds 2
set eco_setup_margin 0.12
# Hold margins after routing, by the routed length of the capturing register's clock leaf in um. Among
# the endpoints within 0.2 ns of failing hold at the fast corner, the flow read at most 0.059, 0.081,
# 0.056 and 0.059 ns more slack than sign-off on leaves from 0, 100, 200 and 400 um (run 011, whose
# extraction took the vias at a tenth of their resistance), and each margin keeps 0.02 ns over that.
set eco_hold_margin 0.08
set eco_leaf_hold_margins {0 0.08 100 0.10 200 0.08}
# the constraints' hold uncertainty of clk_core, which the longer leaves raise by their extra margin
set clock_hold_uncertainty 0.05

# fill, plain filler cells only: decap cells placed after routing break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction, with the capacitance spread that sign-off gives the kit's nominal rules
set extraction_rules $platform_dir/rcx_patterns.rules
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
