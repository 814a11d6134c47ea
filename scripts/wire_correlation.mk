# wire estimates from placement against the routed and extracted wires (measures only)
# WIRE_VALUES=platform measures the platform's own values, fitted the flow's values from the
# settings, trial those of WIRE_CLOCK_RC and WIRE_SIGNAL_RC (kohm and pF per um).
WIRE_CORRELATION_DIR ?= $(CHECKS_DIR)/wire_correlation
WIRE_CORRELATION_LAYOUT ?= $(BUILD)/finish
WIRE_VALUES ?= platform

.PHONY: wire-correlation

$(WIRE_CORRELATION_DIR)/arrivals.tsv: $(WIRE_CORRELATION_LAYOUT)/zsm.def $(WIRE_CORRELATION_LAYOUT)/zsm_slow.spef \
		scripts/wire_correlation.tcl scripts/layout_timing.tcl flow/settings.tcl constraints/zsm.sdc
	mkdir -p $(@D)
	rm -f $@
	WIRE_LAYOUT=$(WIRE_CORRELATION_LAYOUT) WIRE_OUT=$(@D) WIRE_VALUES=$(WIRE_VALUES) \
		timeout $(CHECK_SECONDS) env $(PNR) scripts/wire_correlation.tcl > $(@D)/session.log 2>&1; \
		status=$$?; test $$status -ne 124 || echo "time-out after $(CHECK_SECONDS) s"; \
		test $$status -eq 0 || { tail -n 20 $(@D)/session.log; exit 1; }
	! grep -m 10 -E '^\[(WARNING|ERROR)' $(@D)/session.log
	test -s $@

wire-correlation: $(WIRE_CORRELATION_DIR)/arrivals.tsv scripts/wire_correlation.py
	rm -f $(WIRE_CORRELATION_DIR)/report.txt
	$(PYTHON_EXE) scripts/wire_correlation.py --def $(WIRE_CORRELATION_LAYOUT)/zsm.def \
		--extracted $(WIRE_CORRELATION_LAYOUT)/zsm_slow.spef --estimate $(WIRE_CORRELATION_DIR)/estimate.spef \
		--clock-nets $(WIRE_CORRELATION_DIR)/clock_nets.txt --arrivals $< \
		--wire-values $(WIRE_CORRELATION_DIR)/wire_values.tsv --layer-values $(LAYOUT_PLATFORM)/setRC.tcl -o $(WIRE_CORRELATION_DIR)/report.txt.part
	mv $(WIRE_CORRELATION_DIR)/report.txt.part $(WIRE_CORRELATION_DIR)/report.txt
	cat $(WIRE_CORRELATION_DIR)/report.txt
