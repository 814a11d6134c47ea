BUILD_ECO ?= build/zsm_eco
ECO_RTL_FILES = $(shell python3 -c "import json; print(*json.load(open('design_eco.json'))['files'])")

.PHONY: eco eco-rtl eco-lint eco-synth eco-route eco-gds eco-views eco-equiv eco-equiv-synth

# revision zsm_eco from the base RTL and its patch
# The patched copy must match eco/rtl file for file, so that the patch and
# the revision's RTL cannot drift apart.
eco-rtl:
	rm -rf $(BUILD_ECO)/rtl $(BUILD_ECO)/expected
	mkdir -p $(BUILD_ECO)
	cp -r rtl $(BUILD_ECO)/rtl
	patch -p0 --forward --fuzz=0 --no-backup-if-mismatch -d $(BUILD_ECO) < eco/zsm_eco.patch
	cp -r rtl $(BUILD_ECO)/expected
	cp eco/rtl/* $(BUILD_ECO)/expected/
	diff -r $(BUILD_ECO)/expected $(BUILD_ECO)/rtl

# lint of the revision, as rtl-lint
eco-lint:
	test -n "$(ECO_RTL_FILES)"
	mkdir -p $(BUILD_ECO)/lint
	printf '`verilator_config\nlint_off -file "$(KIT_REF)/*"\nlint_off -file "tb/models/*"\n' \
		> $(BUILD_ECO)/lint/models.vlt
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module zsm \
		$(BUILD_ECO)/lint/models.vlt $(SIM_MODELS) $(ECO_RTL_FILES)

eco: eco-synth eco-route eco-gds eco-views

# synthesis of the revision, as the base's
ECO_SYNTH_DIR := $(BUILD_ECO)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/zsm.v

$(ECO_SYNTH_DIR)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_RTL_FILES) constraints/zsm.sdc tools/synth.tcl tools/tools.mk

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	test -n "$(ECO_RTL_FILES)"
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/netlist.v
	$(SYNTH) $(ECO_SYNTH_DIR) constraints/zsm.sdc $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	test -s $(ECO_SYNTH_DIR)/netlist.v
	scripts/check_scan_twins.py $(ECO_SYNTH_DIR)/netlist.v $(STDCELL_SLOW_LIB)
	cp $(ECO_SYNTH_DIR)/netlist.v $@
	cat $(ECO_SYNTH_DIR)/area.txt

eco-synth: $(ECO_SYNTH_NETLIST)

# the change on the base's final layout, and the revision's chain list
ECO_BASE ?= $(BUILD)/finish
ECO_BASE_CHAINS ?= $(FINAL_CHAINS)
ECO_DEF := $(BUILD_ECO)/finish/zsm.def
ECO_LAYOUT_ENV = LAYOUT_BUILD_DIR=$(BUILD_ECO) FLOW_SDC=$(FLOW_SDC) MODE_SDC=$(MODE_SDC) PNR_HOOKS=$(PNR_HOOKS)

$(ECO_DEF): $(ECO_BASE)/zsm.def $(ECO_BASE_CHAINS) eco/zsm_eco.tcl flow/mode_slack.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) \
		$(PNR_HOOKS)
	mkdir -p $(@D)
	$(ECO_LAYOUT_ENV) ECO_BASE=$(ECO_BASE) ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) $(PNR) eco/zsm_eco.tcl \
		> $(@D)/eco.log 2>&1 || { tail -n 30 $(@D)/eco.log; exit 1; }
	test -s $@
	grep '^eco: ' $(@D)/eco.log | tail -n 7

eco-route: $(ECO_DEF)

# the revision's routed slack, as the base's
.PHONY: eco-check-route-slack
eco-check-route-slack: $(ECO_DEF)
	scripts/check_route_slack.py --design zsm_eco --prefix "eco: revision," $(BUILD_ECO)/finish/eco.log signoff/pending

# equivalence, as the base's: the revision's synthesized netlist against its
# RTL, then the changed layout against that netlist, register by register
ECO_EQUIV_DIR := $(BUILD_ECO)/equiv

$(ECO_EQUIV_DIR)/routed.v: $(ECO_DEF)
	mkdir -p $(@D)
	DEF_IN=$(ECO_DEF) NETLIST_OUT=$@ $(OPENROAD) scripts/def_to_verilog.tcl > $(@D)/routed.log 2>&1 \
		|| { tail -n 20 $(@D)/routed.log; exit 1; }

eco-equiv: eco-equiv-synth $(ECO_EQUIV_DIR)/routed.v
	$(call equiv_gates,$(ECO_EQUIV_DIR)/routed,$(ECO_SYNTH_NETLIST),$(ECO_EQUIV_DIR)/routed.v)

eco-equiv-synth: RTL_FILES = $(ECO_RTL_FILES)
eco-equiv-synth: $(ECO_SYNTH_NETLIST)
	$(call equiv_run,$(ECO_EQUIV_DIR)/synth,$<,$(ECO_SYNTH_DIR)/stages)

# GDS, as the base's
ECO_GDS := $(BUILD_ECO)/gds/zsm.gds

$(ECO_GDS): $(ECO_DEF) scripts/gds_merge.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --map $(LAYOUT_PLATFORM)/sg13g2.map --lef $(GDS_LEFS) \
		--gds $(GDS_CELLS) --top zsm -o $@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	test -s $@

eco-gds: $(ECO_GDS)

# hand-off views, one run for each corner and one for the netlists, constraints and abstract
ECO_VIEWS_DIR := $(BUILD_ECO)/views
ECO_VIEW_FILES := $(ECO_VIEWS_DIR)/zsm_slow.lib $(ECO_VIEWS_DIR)/zsm_typ.lib $(ECO_VIEWS_DIR)/zsm_fast.lib \
	$(ECO_VIEWS_DIR)/zsm.lef $(ECO_VIEWS_DIR)/zsm_func.sdc $(ECO_VIEWS_DIR)/zsm_shift.sdc

$(ECO_VIEWS_DIR)/zsm_%.lib: $(ECO_DEF) flow/views.tcl $(LAYOUT_COMMON) $(VIEW_SDC)
	mkdir -p $(@D)
	$(ECO_LAYOUT_ENV) VIEW=$* VIEW_SDC=$(VIEW_SDC) $(PNR) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
		|| { tail -n 30 $(@D)/views_$*.log; exit 1; }
	test -s $@

$(ECO_VIEWS_DIR)/zsm.lef: $(ECO_DEF) flow/views.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(ECO_LAYOUT_ENV) VIEW=design VIEW_SDC=$(VIEW_SDC) $(PNR) flow/views.tcl > $(@D)/views_design.log 2>&1 \
		|| { tail -n 30 $(@D)/views_design.log; exit 1; }
	test -s $@

$(ECO_VIEWS_DIR)/zsm_%.sdc: $(ECO_DEF) flow/views.tcl $(LAYOUT_COMMON) $(VIEW_SDC)
	mkdir -p $(@D)
	$(ECO_LAYOUT_ENV) VIEW=$* VIEW_SDC=$(VIEW_SDC) $(PNR) flow/views.tcl > $(@D)/views_$*_sdc.log 2>&1 \
		|| { tail -n 30 $(@D)/views_$*_sdc.log; exit 1; }
	test -s $@

eco-views: $(ECO_VIEW_FILES)

# the project's own checks on the revision
.PHONY: eco-scan-shift eco-xcheck eco-checks

# the netlist lies outside the checks folder, so that the base's pattern rule never rebuilds it
# from the base's layout
$(BUILD_ECO)/netlist/finish.v: $(ECO_DEF)
	mkdir -p $(@D)
	DEF_IN=$< NETLIST_OUT=$@ $(OPENROAD) scripts/def_to_verilog.tcl > $(@D)/finish.log 2>&1 \
		|| { tail -n 20 $(@D)/finish.log; exit 1; }
	test -s $@

eco-scan-shift: $(BUILD_ECO)/netlist/finish.v
	$(MAKE) scan-shift CHECKS_DIR=$(BUILD_ECO)/checks SCAN_NETLIST=$< SCAN_CHAINS=$(BUILD_ECO)/finish/scan_chains.txt

eco-xcheck: $(ECO_SYNTH_NETLIST)
	$(MAKE) xcheck CHECKS_DIR=$(BUILD_ECO)/checks XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_NETLIST=$(ECO_SYNTH_NETLIST)

# the clock tree check on the revision's layout, as the base's
.PHONY: eco-check-clock-tree
eco-check-clock-tree: $(ECO_DEF)
	$(MAKE) check-clock-tree CLOCK_TREE_LAYOUT=$(BUILD_ECO)/finish CLOCK_TREE_DIR=$(BUILD_ECO)/checks/clock_tree

# the clock tree check on the parasitics of the revision's sign-off run, as the base's
ECO_SIGNOFF_PARASITICS ?= build/signoff/zsm_eco/parasitics
.PHONY: eco-check-clock-tree-signoff
eco-check-clock-tree-signoff: $(ECO_DEF)
	$(MAKE) check-clock-tree-signoff CLOCK_TREE_SIGNOFF_DEF=$(ECO_DEF) SIGNOFF_PARASITICS=$(ECO_SIGNOFF_PARASITICS) \
		CLOCK_TREE_SIGNOFF_DIR=$(BUILD_ECO)/checks/clock_tree_signoff

# the floorplan checks on the revision's layout, with its own chain list; the starting utilization is
# the base's, whose floorplan the revision keeps
.PHONY: eco-check-floorplan-routed
eco-check-floorplan-routed: $(ECO_DEF) $(CHECK_FLOORPLAN)
	scripts/check_floorplan.py --chains $(BUILD_ECO)/finish/scan_chains.txt \
		--first-placement $(BUILD)/grid/zsm.def $(ECO_DEF)

# every check goes on after a failing one, and the target fails at the end if any failed
eco-checks:
	@failed=""; \
	for check in eco-equiv eco-check-route-slack eco-check-floorplan-routed eco-scan-shift eco-xcheck \
			eco-check-clock-tree eco-check-clock-tree-signoff; do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi

# the cells that the change added, moved or resized against the base's final layout, and a
# picture of the revision with them highlighted (doc/zsm_eco_layout.png, doc/zsm_eco_close.png)
.PHONY: eco-diff eco-picture
ECO_DIFF := $(BUILD_ECO)/finish/def_diff.txt

$(ECO_DIFF): $(ECO_BASE)/zsm.def $(ECO_DEF) scripts/def_diff.py
	scripts/def_diff.py $(ECO_BASE)/zsm.def $(ECO_DEF) --names $(@D)/changed_cells.txt > $@.part
	mv $@.part $@
	tail -n 1 $@

eco-diff: $(ECO_DIFF)

$(BUILD_ECO)/picture/zsm_eco.png: $(ECO_DIFF) scripts/eco_picture.tcl flow/settings.tcl
	mkdir -p $(@D)
	LAYOUT_DEF=$(ECO_DEF) CELL_LIST=$(BUILD_ECO)/finish/changed_cells.txt PICTURE=$@ \
		PICTURE_CLOSE=$(@D)/zsm_eco_close.png PICTURE_WIDTH=1200 $(OPENROAD) scripts/eco_picture.tcl \
		> $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }
	test -s $@ && test -s $(@D)/zsm_eco_close.png

eco-picture: $(BUILD_ECO)/picture/zsm_eco.png
