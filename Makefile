BUILD ?= build/zsm
.DEFAULT_GOAL := all
include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/wire_correlation.mk
-include scripts/slack_correlation.mk
-include scripts/hold_cells.mk
-include eco/eco.mk

SYNTH_DIR := $(BUILD)/synth
SIM_DIR := $(BUILD)/sim
EQUIV_DIR := $(BUILD)/equiv
PLACED_DEF := $(BUILD)/place/zsm.def
CORE_PERIOD := 7.692
TEST ?= workload

RTL_FILES := $(shell scripts/design_json.py files)
BENCH_TOP := $(shell scripts/design_json.py bench.top)
BENCH_FILES := $(shell scripts/design_json.py bench.files)
STDCELL_SLOW_LIB := $(firstword $(KIT_SLOW_LIBS))
SRAM_MODELS := $(KIT_MACROS:%=$(KIT_REF)/sg13g2_sram/verilog/%.v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_MODELS := tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS)
CHECK_FLOORPLAN := $(wildcard scripts/check_floorplan.*)

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set)
endif
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set)
endif

.PHONY: all rtl-lint synth sim bench place route gds views early early-synth eqcheck eqcheck-synth eqcheck-placed check-route-slack \
	check-floorplan check-floorplan-routed ci ci-design signoff FORCE
.DELETE_ON_ERROR:

all: synth

FORCE:

# lint
# Warnings are printed for the RTL alone and stop nothing; the kit's models are
# read only to link the macros and the clock gate.
rtl-lint:
	mkdir -p $(BUILD)/lint
	printf '`verilator_config\nlint_off -file "$(KIT_REF)/*"\nlint_off -file "tb/models/*"\n' \
		> $(BUILD)/lint/models.vlt
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module zsm \
		$(BUILD)/lint/models.vlt $(SIM_MODELS) $(RTL_FILES)

# synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) constraints/zsm.sdc tools/synth.tcl tools/tools.mk

# The netlist is replaced only when its content changes, so that the layout
# stages, which go by its date, rerun only then.
$(SYNTH_DIR)/run.done: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/netlist.v
	$(SYNTH) $(SYNTH_DIR) constraints/zsm.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	test -s $(SYNTH_DIR)/netlist.v
	scripts/check_scan_twins.py $(SYNTH_DIR)/netlist.v $(STDCELL_SLOW_LIB)
	cmp -s $(SYNTH_DIR)/netlist.v $(SYNTH_NETLIST) || cp $(SYNTH_DIR)/netlist.v $(SYNTH_NETLIST)
	cat $(SYNTH_DIR)/area.txt
	touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/run.done
	@test -s $@ || cp $(SYNTH_DIR)/netlist.v $@

synth: $(SYNTH_NETLIST)

# simulation
$(SIM_DIR)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS)

# The C++ is compiled without optimisation because the simulator inlines the
# bench's tasks into one long process, which takes minutes to optimise.
$(SIM_DIR)/$(BENCH_TOP): $(SIM_DIR)/inputs.sha
	test -n "$(BENCH_FILES)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
		-j $(SIM_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module $(BENCH_TOP) \
		-Mdir $(SIM_DIR)/obj -o $(abspath $@) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
		> $(SIM_DIR)/build.log 2>&1 || { tail -n 20 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/$(BENCH_TOP)
	$< +test=$(TEST) +period_ns=$(CORE_PERIOD)

bench: $(SIM_DIR)/$(BENCH_TOP)
	scripts/run_bench.sh $< $(CORE_PERIOD) $(SIM_DIR)/runs

# layout
ifeq ($(wildcard flow/flow.mk),)
place:
	@echo "flow/flow.mk is missing, so no layout stage is defined" >&2
	@exit 1
else
place: $(PLACED_DEF)
endif

# constraints before routing
early: place
	signoff run signoff/zsm.toml --early $(PLACED_DEF)

early-synth: $(SYNTH_NETLIST)
	signoff run signoff/zsm.toml --early $(SYNTH_NETLIST) --out build/signoff/zsm.early-synth

# equivalence
$(EQUIV_DIR)/placed.v: place
	mkdir -p $(@D)
	DEF_IN=$(PLACED_DEF) NETLIST_OUT=$@ $(OPENROAD) scripts/def_to_verilog.tcl > $(@D)/placed.log 2>&1 \
		|| { tail -n 20 $(@D)/placed.log; exit 1; }

$(EQUIV_DIR)/routed.v: $(FINAL_DEF)
	mkdir -p $(@D)
	DEF_IN=$(FINAL_DEF) NETLIST_OUT=$@ $(OPENROAD) scripts/def_to_verilog.tcl > $(@D)/routed.log 2>&1 \
		|| { tail -n 20 $(@D)/routed.log; exit 1; }

# Timing repair after placement rebuilds arithmetic cones that the synthesis
# stages no longer describe, and a proof of the routed netlist against the RTL
# ends undecided. The routed netlist is compared with the synthesized one
# instead, register by register, once eqcheck-synth has proved that one.
eqcheck: eqcheck-synth $(EQUIV_DIR)/routed.v
	$(call equiv_gates,$(EQUIV_DIR)/routed,$(SYNTH_NETLIST),$(EQUIV_DIR)/routed.v)

eqcheck-synth: $(SYNTH_NETLIST)
	$(call equiv_run,$(EQUIV_DIR)/synth,$<,$(SYNTH_DIR)/stages)

eqcheck-placed: $(EQUIV_DIR)/placed.v $(SYNTH_NETLIST)
	$(call equiv_run,$(EQUIV_DIR)/placed,$<,$(SYNTH_DIR)/stages)

# routed slack of both modes at the slow and fast corners, unless the pending list carries the miss
check-route-slack: $(FINAL_DEF)
	scripts/check_route_slack.py --design zsm --prefix finish: $(BUILD)/finish/finish.log signoff/pending

# floorplan and scan targets
check-floorplan: place
ifeq ($(CHECK_FLOORPLAN),)
	@echo "scripts/check_floorplan is missing" >&2
	@exit 1
else ifeq ($(suffix $(CHECK_FLOORPLAN)),.tcl)
	DEF_IN=$(PLACED_DEF) $(OPENROAD) $(CHECK_FLOORPLAN)
else
	$(CHECK_FLOORPLAN) $(PLACED_DEF)
endif

# the same checks on the final layout, with its wires and the final scan chain list
check-floorplan-routed: $(FINAL_DEF) $(FINAL_CHAINS) $(CHECK_FLOORPLAN)
	scripts/check_floorplan.py --chains $(FINAL_CHAINS) $(FINAL_DEF)

# continuous integration
ci: ci-design place early route check-route-slack eqcheck-placed eqcheck check-floorplan check-floorplan-routed

ci-design:
	signoff run signoff/zsm.toml --only lock,design,bench,coverage,mutants

# sign-off, on the files that its configuration names
SIGNOFF_FILES := $(shell python3 -c "import tomllib; print(*tomllib.load(open('signoff/zsm.toml', 'rb'))['files'].values())")

# the command first, then every project check that it does not make, for the base and then for
# the revision zsm_eco; each reports, and the target fails at the end if any of them failed
PROJECT_CHECKS := check-floorplan check-floorplan-routed check-route-slack check-clock-tree check-clock-tree-signoff \
	scan-shift xcheck eqcheck

# SIGNOFF_FLAGS=--release applies the release bars to both revisions (make release).
SIGNOFF_FLAGS ?=

signoff: $(SIGNOFF_FILES)
	@failed=""; \
	signoff run signoff/zsm.toml $(SIGNOFF_FLAGS) || failed="$$failed zsm"; \
	for check in $(PROJECT_CHECKS); do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) eco || failed="$$failed eco"; \
	signoff run signoff/zsm_eco.toml $(SIGNOFF_FLAGS) || failed="$$failed zsm_eco"; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and every project check passed"

# IHP's extra DRC rules on a revision's GDS, one at a time and beside no sign-off, since each takes
# about an hour and 17 GB or more; --only gives a partial verdict, so the log's drc line decides
extra_drc = mkdir -p build/signoff; \
	signoff run signoff/$(1)_extra_drc.toml --only drc --out build/signoff/$(1)_extra_drc \
		> build/signoff/$(1)_extra_drc.log 2>&1; status=$$?; tail -n 8 build/signoff/$(1)_extra_drc.log; \
	test $$status -eq 0 && grep -q '^PASS  *drc ' build/signoff/$(1)_extra_drc.log

.PHONY: extra-drc eco-extra-drc
extra-drc: $(FINAL_GDS)
	@$(call extra_drc,zsm)

eco-extra-drc: $(ECO_GDS)
	@$(call extra_drc,zsm_eco)

# routing, GDS and hand-off views
route: $(FINAL_DEF)
gds: $(FINAL_GDS)
views: $(VIEW_FILES) eco-views

# release: both revisions' views, sign-off with the release bars and every project check, then the
# record of the delivered files; the target fails if the sign-off or a check failed
RELEASE_DIR := build/release
RELEASE_BASE_FILES := $(BUILD)/synth/zsm.v $(FINAL_DEF) $(BUILD)/finish/zsm.odb $(FINAL_GDS) \
	$(addprefix $(VIEWS_DIR)/,zsm.lef zsm_slow.lib zsm_typ.lib zsm_fast.lib zsm.v zsm_physical.v \
	zsm_slow.spef zsm_typ.spef zsm_fast.spef zsm_func.sdc zsm_shift.sdc)
RELEASE_ECO_FILES := $(BUILD_ECO)/synth/zsm.v $(BUILD_ECO)/finish/zsm.def $(BUILD_ECO)/finish/zsm.odb \
	$(BUILD_ECO)/gds/zsm.gds $(addprefix $(ECO_VIEWS_DIR)/,zsm.lef zsm_slow.lib zsm_typ.lib zsm_fast.lib \
	zsm.v zsm_physical.v zsm_slow.spef zsm_typ.spef zsm_fast.spef zsm_func.sdc zsm_shift.sdc)

.PHONY: release release-record

release:
	$(MAKE) views
	@status=0; $(MAKE) signoff SIGNOFF_FLAGS=--release || status=$$?; \
	$(MAKE) release-record || status=1; \
	exit $$status

release-record:
	mkdir -p $(RELEASE_DIR)
	scripts/release_record.py --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' (with local changes)')" \
		--revision zsm $(RELEASE_BASE_FILES) --revision zsm_eco $(RELEASE_ECO_FILES) \
		-o $(RELEASE_DIR)/files.rst
	cat $(RELEASE_DIR)/files.rst
