CHECKS_DIR ?= $(BUILD)/checks
CHECK_SECONDS ?= 1800
SCAN_STAGE ?= place
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
SCAN_NETLIST ?= $(CHECKS_DIR)/scan_shift/$(SCAN_STAGE).v
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(SYNTH_NETLIST)

KIT_SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MACROS:%=$(KIT_REF)/sg13g2_sram/verilog/%.v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-shift xcheck xcheck-rtl xcheck-synth

# $(call passing_run,LOG,WORD,TOP,FILES): passes only on exit 0 and a last line "WORD PASS"
define passing_run
	mkdir -p $(dir $(1))
	timeout $(CHECK_SECONDS) $(call check_sim,$(3),$(4)) > $(1) 2>&1; \
		status=$$?; grep -m 12 -E ' FAIL [0-9.]+ ns' $(1); tail -n 6 $(1); \
		test $$status -ne 124 || echo "time-out after $(CHECK_SECONDS) s"; \
		test $$status -eq 0 && test "$$(tail -n 1 $(1))" = "$(2) PASS"
endef

# scan shift through every chain
# The netlist is named after its stage, so that a switch between the placed
# and the routed layout never leaves the other stage's netlist in use.
$(CHECKS_DIR)/scan_shift/%.v: $(BUILD)/%/zsm.def
	mkdir -p $(@D)
	DEF_IN=$< NETLIST_OUT=$@ $(OPENROAD) scripts/def_to_verilog.tcl > $(@D)/netlist.log 2>&1 \
		|| { tail -n 20 $(@D)/netlist.log; exit 1; }
	test -s $@

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(CHECKS_DIR)/scan_shift
	scripts/scan_shift_tb.py $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift/scan_shift_tb.sv
	$(call passing_run,$(CHECKS_DIR)/scan_shift/sim.log,SCAN,scan_shift_tb,\
		$(KIT_SIM_MODELS) $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift/scan_shift_tb.sv)

# outputs after reset, from an unknown start
xcheck: xcheck-rtl xcheck-synth

xcheck-rtl:
	$(call passing_run,$(CHECKS_DIR)/xcheck/rtl.log,XCHECK,xcheck_tb,\
		$(KIT_SIM_MODELS) $(XCHECK_RTL) scripts/xcheck_tb.sv)

xcheck-synth: $(XCHECK_NETLIST)
	$(call passing_run,$(CHECKS_DIR)/xcheck/synth.log,XCHECK,xcheck_tb,\
		$(KIT_SIM_MODELS) $(XCHECK_NETLIST) scripts/xcheck_tb.sv)
