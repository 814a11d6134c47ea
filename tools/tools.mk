# thread counts
SYNTH_THREADS := 8
PNR_THREADS := 8
SIM_THREADS := 4
EQUIV_THREADS := 8

# kit views
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
	RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_MACROS:%=$(KIT_REF)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)

# interface to the layout flow
SYNTH_NETLIST := $(BUILD)/synth/zsm.v
FLOW_SDC := constraints/zsm_layout.sdc

# synthesis: $(SYNTH) OUT_DIR SDC RTL_FILES
SYNTH = gatesyn tools/synth.tcl $(SYNTH_THREADS)

# place and route: $(PNR) SCRIPT, with the router's own options in PNR_HOOKS,
# and OpenROAD for pictures and DEF reading
PNR = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit
PNR_HOOKS := tools/pnr_hooks.tcl
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_init -no_splash -exit

# simulation of the project's own checks on RTL or netlists: $(call check_sim,TOP,FILES)
# The kit's cell models run without their specify blocks, so that every
# flip-flop starts unknown and the clock network adds no delay.
check_sim = poppy sim --threads $(SIM_THREADS) --seed 1 -DFUNCTIONAL -nospecify --top $(1) $(2)

# one bench run in the event-driven simulator: make sim-poppy TEST=name
.PHONY: sim-poppy
sim-poppy:
	test -n "$(BENCH_FILES)"
	poppy sim --threads $(SIM_THREADS) --seed 1 --top $(BENCH_TOP) -DFUNCTIONAL \
		$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) +test=$(TEST) +period_ns=$(CORE_PERIOD)

# equivalence of a netlist with the RTL: $(call equiv_run,FOLDER,NETLIST,STAGES)
# The checker takes no path through a symbolic link and no input in its own
# folder, so it runs in the real folder with its inputs in in/.
define equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	scripts/drop_port.py zsm $(2) $(1)/in/zsm.v scan_out
	cp -r $(3) $(1)/in/stages
	gatesyn ref --top zsm $(KIT_SLOW_LIBS:%=--lib %) --remove-port scan_out \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' tools/eqcheck_job.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; tail -n 3 eqcheck.out; exit $$status
endef

# equivalence of two netlists of the same registers: $(call equiv_gates,FOLDER,GOLDEN,CANDIDATE)
define equiv_gates
	rm -rf $(1)
	mkdir -p $(1)/in
	scripts/drop_port.py zsm $(2) $(1)/in/golden.v scan_out
	scripts/drop_port.py zsm $(3) $(1)/in/zsm.v scan_out
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' tools/eqcheck_gates.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; tail -n 3 eqcheck.out; exit $$status
endef
