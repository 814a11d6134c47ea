LAYOUT_COMMON := flow/common.tcl flow/settings.tcl
LAYOUT_SDC := $(FLOW_SDC) $(wildcard constraints/*.sdc)
# sign-off's constraints, whose modes the finish stage and the revision's script report at the end
MODE_SDC := constraints/zsm.sdc
LAYOUT_ENV = LAYOUT_BUILD_DIR=$(BUILD) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) MODE_SDC=$(MODE_SDC)
LAYOUT_PICTURE := $(BUILD)/place/zsm.png

.PHONY: layout-picture place-congestion

# $(call layout_stage,STAGE,INPUTS): flow/STAGE.tcl writes $(BUILD)/STAGE/zsm.odb, then zsm.def
define layout_stage
$(BUILD)/$(1)/zsm.def: $(2) flow/$(1).tcl $(LAYOUT_COMMON)
	mkdir -p $$(@D)
	$$(LAYOUT_ENV) $$(PNR) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 || { tail -n 30 $$(@D)/$(1).log; exit 1; }
	test -s $$@
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,macros,$(BUILD)/floorplan/zsm.def))
$(eval $(call layout_stage,keepout,$(BUILD)/macros/zsm.def))
$(eval $(call layout_stage,scan,$(BUILD)/keepout/zsm.def))
$(eval $(call layout_stage,grid,$(BUILD)/scan/zsm.def))
$(eval $(call layout_stage,gplace,$(BUILD)/grid/zsm.def $(LAYOUT_SDC)))
$(eval $(call layout_stage,stitch,$(BUILD)/gplace/zsm.def))
$(eval $(call layout_stage,place,$(BUILD)/stitch/zsm.def $(LAYOUT_SDC)))

$(LAYOUT_PICTURE): $(BUILD)/place/zsm.def scripts/layout_picture.tcl flow/settings.tcl
	LAYOUT_DEF=$< PICTURE=$@ PICTURE_WIDTH=800 $(OPENROAD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
		|| { tail -n 20 $(@D)/picture.log; exit 1; }
	test -s $@

layout-picture: $(LAYOUT_PICTURE)

place-congestion: $(BUILD)/place/zsm.def flow/congestion.tcl
	$(LAYOUT_ENV) $(PNR) flow/congestion.tcl > $(BUILD)/place/congestion.log 2>&1 \
		|| { tail -n 30 $(BUILD)/place/congestion.log; exit 1; }
	tail -n 15 $(BUILD)/place/congestion.log

# stages after placement; PNR_HOOKS names a Tcl file of the place-and-route tool's own options
LAYOUT_ENV += PNR_HOOKS=$(PNR_HOOKS)

$(eval $(call layout_stage,resize,$(BUILD)/place/zsm.def $(LAYOUT_SDC) $(PNR_HOOKS)))
$(eval $(call layout_stage,cts,$(BUILD)/resize/zsm.def $(LAYOUT_SDC) $(PNR_HOOKS)))
$(eval $(call layout_stage,grt,$(BUILD)/cts/zsm.def $(LAYOUT_SDC) $(PNR_HOOKS)))
$(eval $(call layout_stage,route,$(BUILD)/grt/zsm.def $(LAYOUT_SDC) $(PNR_HOOKS)))
$(eval $(call layout_stage,balance,$(BUILD)/route/zsm.def $(LAYOUT_SDC) $(PNR_HOOKS) flow/clock_balance.tcl))
$(eval $(call layout_stage,eco,$(BUILD)/balance/zsm.def $(LAYOUT_SDC) $(PNR_HOOKS) flow/clock_balance.tcl))
$(eval $(call layout_stage,fill,$(BUILD)/eco/zsm.def))
$(eval $(call layout_stage,finish,$(BUILD)/fill/zsm.def $(LAYOUT_SDC) flow/mode_slack.tcl))

FINAL_DEF := $(BUILD)/finish/zsm.def
# the scan chains as the tree stage reorders them by clock leaf; later stages keep them
FINAL_CHAINS := $(BUILD)/cts/scan_chains.txt
FINAL_GDS := $(BUILD)/gds/zsm.gds
VIEWS_DIR := $(BUILD)/views
VIEW_FILES := $(VIEWS_DIR)/zsm_slow.lib $(VIEWS_DIR)/zsm_typ.lib $(VIEWS_DIR)/zsm_fast.lib $(VIEWS_DIR)/zsm.lef \
	$(VIEWS_DIR)/zsm_func.sdc $(VIEWS_DIR)/zsm_shift.sdc
VIEW_SDC := $(MODE_SDC)
PYTHON_EXE ?= python3
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# hand-off views: a session for each corner's parasitics and timing model, then one for the netlists,
# the constraints and the abstract
$(VIEWS_DIR)/zsm_%.lib: $(FINAL_DEF) flow/views.tcl $(LAYOUT_COMMON) $(VIEW_SDC)
	mkdir -p $(@D)
	$(LAYOUT_ENV) VIEW=$* VIEW_SDC=$(VIEW_SDC) $(PNR) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
		|| { tail -n 30 $(@D)/views_$*.log; exit 1; }
	test -s $@

$(VIEWS_DIR)/zsm.lef: $(FINAL_DEF) flow/views.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	$(LAYOUT_ENV) VIEW=design VIEW_SDC=$(VIEW_SDC) $(PNR) flow/views.tcl > $(@D)/views_design.log 2>&1 \
		|| { tail -n 30 $(@D)/views_design.log; exit 1; }
	test -s $@

$(VIEWS_DIR)/zsm_%.sdc: $(FINAL_DEF) flow/views.tcl $(LAYOUT_COMMON) $(VIEW_SDC)
	mkdir -p $(@D)
	$(LAYOUT_ENV) VIEW=$* VIEW_SDC=$(VIEW_SDC) $(PNR) flow/views.tcl > $(@D)/views_$*_sdc.log 2>&1 \
		|| { tail -n 30 $(@D)/views_$*_sdc.log; exit 1; }
	test -s $@

# GDS of the final DEF with the kit's layouts of the standard cells and SRAMs
GDS_LEFS := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(KIT_MACROS:%=$(KIT_REF)/sg13g2_sram/lef/%.lef)
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_MACROS:%=$(KIT_REF)/sg13g2_sram/gds/%.gds)

$(FINAL_GDS): $(FINAL_DEF) scripts/gds_merge.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --map $(LAYOUT_PLATFORM)/sg13g2.map --lef $(GDS_LEFS) \
		--gds $(GDS_CELLS) --top zsm -o $@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	test -s $@
