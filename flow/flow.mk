LAYOUT_COMMON := flow/common.tcl flow/settings.tcl
LAYOUT_SDC := $(FLOW_SDC) $(wildcard constraints/*.sdc)
LAYOUT_ENV = LAYOUT_BUILD_DIR=$(BUILD) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC)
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
