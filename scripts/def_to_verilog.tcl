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

# Fill, decap and antenna cells hold no logic and are left out, so that the
# equivalence checker drops no instance of its own accord.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
