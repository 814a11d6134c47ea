# openroad scripts/def_to_verilog.tcl with DEF_IN and NETLIST_OUT set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF_IN)
write_verilog $::env(NETLIST_OUT)
