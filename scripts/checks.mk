CHECKS_DIR ?= $(BUILD)/checks
CHECK_SECONDS ?= 1800
SCAN_STAGE ?= finish
SCAN_CHAINS ?= $(FINAL_CHAINS)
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

# clock tree of the final layout, a session for each corner and mode
# The latencies of several corners in one session mix, so each session reads one corner's
# libraries and parasitics.
CLOCK_TREE_DIR ?= $(CHECKS_DIR)/clock_tree
CLOCK_TREE_LAYOUT ?= $(BUILD)/finish
CLOCK_TREE_REPORTS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(CLOCK_TREE_DIR)/$(corner)_$(mode).rpt))

.PHONY: check-clock-tree

$(CLOCK_TREE_LAYOUT)/zsm_slow.spef $(CLOCK_TREE_LAYOUT)/zsm_typ.spef $(CLOCK_TREE_LAYOUT)/zsm_fast.spef: $(CLOCK_TREE_LAYOUT)/zsm.def
	test -s $@

# Any warning of the session fails the report, because a SPEF that does not match the DEF only warns.
$(CLOCK_TREE_DIR)/%.rpt: $(CLOCK_TREE_LAYOUT)/zsm.def $(CLOCK_TREE_LAYOUT)/zsm_slow.spef \
		$(CLOCK_TREE_LAYOUT)/zsm_typ.spef $(CLOCK_TREE_LAYOUT)/zsm_fast.spef scripts/check_clock_tree.tcl scripts/layout_timing.tcl \
		constraints/zsm.sdc flow/settings.tcl
	mkdir -p $(@D)
	rm -f $@.part
	CLOCK_TREE_CORNER=$(firstword $(subst _, ,$*)) ZSM_MODE=$(lastword $(subst _, ,$*)) \
		CLOCK_TREE_LAYOUT=$(CLOCK_TREE_LAYOUT) CLOCK_TREE_REPORT=$@.part \
		timeout $(CHECK_SECONDS) env $(OPENROAD) scripts/check_clock_tree.tcl > $(@D)/$*.log 2>&1; \
		status=$$?; test $$status -ne 124 || echo "time-out after $(CHECK_SECONDS) s"; \
		test $$status -eq 0 || { tail -n 20 $(@D)/$*.log; exit 1; }
	! grep -m 10 -E '^\[(WARNING|ERROR)' $(@D)/$*.log
	mv $@.part $@

check-clock-tree: $(CLOCK_TREE_REPORTS)
	awk 'FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.rpt$$/, "", run); runs[++count] = run; table = 0 } \
		/^figure / { table = 1; next } \
		table && NF == 0 { table = 0; next } \
		table { if ($$NF != "ok" && $$NF != "over" && $$NF != "measured") unparsed[run]++; split(run, words, "_"); \
			rows = rows sprintf("%-6s %-6s %s\n", words[1], words[2], $$0) } \
		/^(not measured|lead outside)/ { notes = notes run ": " $$0 "\n" } \
		/^result: (pass|fail)$$/ { result[run] = $$2 } \
		END { printf "%-6s %-6s %-20s %8s  %-16s %s\n%s\n%s", "corner", "mode", "figure", "value", "budget", "result", rows, notes; \
			failed = 0; \
			for (i = 1; i <= count; i++) { run = runs[i]; verdict = run in result ? result[run] : "no result"; \
				if (unparsed[run]) verdict = "unparsed lines"; \
				if (verdict != "pass") failed++; \
				print run ": " verdict } \
			print "clock tree: " (failed ? "fail" : "pass") }' \
		$(CLOCK_TREE_REPORTS) > $(CLOCK_TREE_DIR)/summary.rpt
	cat $(CLOCK_TREE_DIR)/summary.rpt
	test "$$(tail -n 1 $(CLOCK_TREE_DIR)/summary.rpt)" = "clock tree: pass"

# The same check on the parasitics of a sign-off run of the same layout. The flow's extraction takes
# each via at a tenth of the technology LEF's resistance (the platform's wire values set it), and
# sign-off's at the LEF's own, which reads the registers' clock later (run 013). A sign-off run of
# another layout leaves SPEF warnings, which fail the reports.
SIGNOFF_PARASITICS ?= build/signoff/zsm/parasitics
CLOCK_TREE_SIGNOFF_DIR ?= $(CHECKS_DIR)/clock_tree_signoff
CLOCK_TREE_SIGNOFF_DEF ?= $(FINAL_DEF)

.PHONY: check-clock-tree-signoff
check-clock-tree-signoff:
	rm -rf $(CLOCK_TREE_SIGNOFF_DIR)
	mkdir -p $(CLOCK_TREE_SIGNOFF_DIR)/layout
	test -s $(CLOCK_TREE_SIGNOFF_DEF)
	ln -s $(abspath $(CLOCK_TREE_SIGNOFF_DEF)) $(CLOCK_TREE_SIGNOFF_DIR)/layout/zsm.def
	for view in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		test -s $(SIGNOFF_PARASITICS)/$${view#*:}.spef || { echo "missing $(SIGNOFF_PARASITICS)/$${view#*:}.spef" >&2; exit 1; }; \
		ln -s $(abspath $(SIGNOFF_PARASITICS))/$${view#*:}.spef $(CLOCK_TREE_SIGNOFF_DIR)/layout/zsm_$${view%%:*}.spef; \
	done
	$(MAKE) check-clock-tree CLOCK_TREE_LAYOUT=$(CLOCK_TREE_SIGNOFF_DIR)/layout CLOCK_TREE_DIR=$(CLOCK_TREE_SIGNOFF_DIR)

# where clk_core's spread lies: inside the leaves or between them (measures only)
CLOCK_LEAVES_DIR ?= $(CHECKS_DIR)/clock_leaves

.PHONY: clock-leaves

$(CLOCK_LEAVES_DIR)/%.rpt: $(CLOCK_TREE_LAYOUT)/zsm.def $(CLOCK_TREE_LAYOUT)/zsm_slow.spef \
		$(CLOCK_TREE_LAYOUT)/zsm_typ.spef $(CLOCK_TREE_LAYOUT)/zsm_fast.spef scripts/clock_leaves.tcl scripts/layout_timing.tcl \
		constraints/zsm.sdc flow/settings.tcl
	mkdir -p $(@D)
	rm -f $@.part
	CLOCK_TREE_CORNER=$* CLOCK_TREE_LAYOUT=$(CLOCK_TREE_LAYOUT) CLOCK_LEAVES_REPORT=$@.part \
		timeout $(CHECK_SECONDS) env $(OPENROAD) scripts/clock_leaves.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -n 20 $(@D)/$*.log; exit 1; }
	! grep -m 10 -E '^\[(WARNING|ERROR)' $(@D)/$*.log
	mv $@.part $@

clock-leaves: $(CLOCK_LEAVES_DIR)/slow.rpt $(CLOCK_LEAVES_DIR)/fast.rpt
	head -n 20 $^

# window memory over rst_core_n
# The run writes the window macro through the kit's behavioural model, which no
# netlist has, so it runs here on the RTL and stays out of the bench's list.
BENCH_WINDOW_DIR ?= $(BUILD)/bench_window

.PHONY: bench-window

$(BENCH_WINDOW_DIR)/zsm_tb_window: $(BUILD)/sim/inputs.sha tb/zsm_tb_window.sv
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
		-j $(SIM_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module zsm_tb_window \
		-Mdir $(@D)/obj -o $(abspath $@) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) tb/zsm_tb_window.sv \
		> $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

bench-window: $(BENCH_WINDOW_DIR)/zsm_tb_window
	timeout 300 $< +test=reset_window +period_ns=$(CORE_PERIOD) > $(BENCH_WINDOW_DIR)/run.log 2>&1; \
		status=$$?; grep -m 12 'BENCH FAIL' $(BENCH_WINDOW_DIR)/run.log; tail -n 3 $(BENCH_WINDOW_DIR)/run.log; \
		test $$status -ne 124 || echo "time-out after 300 s"; \
		test $$status -eq 0 && test "$$(grep -v -E '^- ' $(BENCH_WINDOW_DIR)/run.log | tail -n 1)" = "BENCH PASS" \
			&& ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(BENCH_WINDOW_DIR)/run.log
