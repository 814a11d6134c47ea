include = "signoff/zsm.limits.toml"
design = "design_eco.json"

[files]
synth = "build/zsm_eco/synth/zsm.v"
def = "build/zsm_eco/finish/zsm.def"
gds = "build/zsm_eco/gds/zsm.gds"

[[mode]]
name = "func"
sdc = ["constraints/zsm.sdc"]
vars = { ZSM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zsm.sdc"]
vars = { ZSM_MODE = "shift" }

# The functional ports are idle while the chains shift, and the shift mode
# keeps their functional budgets.
[[timing.port]]
name = ["ant*"]
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["trace_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Each scan chain end has a fifth of its clock period outside the block, in
# every mode. Chain 23 runs on pclk and the others on clk_core.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in[23]", "scan_out[23]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.538]
output_ns = [0.0, 1.538]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide at word addresses, so the byte address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave takes an access on psel alone, because one that started while the slave was in reset is already in its access phase"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flip-flop for its scan twin and stitches the chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_bridge.ack_q"]
reason = "request and acknowledge of the bridge's four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.stage2_q"]
reason = "the released core reset, synchronized into pclk so that the APB side answers with an error while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write_q", "u_apb.addr_q", "u_apb.wdata_q"]
to = ["u_bridge.write_q", "u_bridge.addr_q", "u_bridge.wdata_q"]
gated_by = ["u_bridge.u_sync_req.stage2_q"]
reason = "held request, stable from before req rises and loaded through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_q"]
to = ["u_apb.prdata_q"]
gated_by = ["u_apb.u_sync_ack.stage2_q", "u_apb.u_sync_core.stage2_q"]
reason = "held read data, stable from before ack rises and loaded through a clock gate that the synchronized acknowledge opens"

# The release leaves IHP's extra rules out above 10,000 cells; on this die they
# take over an hour beside the main deck, which runs in full.
[decks]
extra_rules = false

# Revision zsm_eco is a change on the routed base layout. Placement holds the
# macros and every cell of the base, fillers aside, and the layers hold the
# grid's TopMetal1 straps and their vias.
[frozen]
start = "build/zsm/finish/zsm.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_regs.skip_count_q*"]
reason = "the skip counter's flip-flops are new sinks of clk_core_spare_leaf, and of the nearest ungated leaf with a free slot once the spare leaf is full"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
