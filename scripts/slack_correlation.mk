# endpoint slack of the layout stages against the routed layout and sign-off (measures only)
# A session times one stage at one corner and mode, because a session with several corners keeps
# a single worst slack per endpoint. The sessions run in the place-and-route tool, which reads the
# stages' databases and estimates their wires as the stages did.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_SECONDS ?= 1800
SLACK_CORRELATION_DIR ?= $(CHECKS_DIR)/slack_correlation
SLACK_CTS_LAYOUT ?= $(BUILD)/cts
SLACK_GRT_LAYOUT ?= $(BUILD)/grt
SLACK_ROUTED_LAYOUT ?= $(BUILD)/finish
SLACK_SESSIONS := $(foreach mode,func shift,cts_slow_$(mode) cts_fast_$(mode) grt_slow_$(mode) grt_fast_$(mode) \
	routed_slow_$(mode) routed_typ_$(mode) routed_fast_$(mode))
SLACK_TABLES := $(SLACK_SESSIONS:%=$(SLACK_CORRELATION_DIR)/%.tsv)
SLACK_SESSION_INPUTS := scripts/slack_correlation.tcl scripts/layout_timing.tcl constraints/zsm.sdc flow/settings.tcl $(PNR_HOOKS)

.PHONY: slack-correlation

ifneq ($(filter slack-correlation,$(MAKECMDGOALS)),)
ifeq ($(SIGNOFF_TIMING),)
$(error SIGNOFF_TIMING is not set: name the timing folder of the sign-off run to compare with)
endif
endif

# $(call slack_session,SETTINGS): the session for the target's stem, CORNER_MODE
define slack_session
	mkdir -p $(@D)
	rm -f $@.part
	$(1) PNR_HOOKS=$(PNR_HOOKS) SLACK_CORNER=$(firstword $(subst _, ,$*)) ZSM_MODE=$(lastword $(subst _, ,$*)) SLACK_OUT=$@.part \
		timeout $(CHECK_SECONDS) env $(PNR) scripts/slack_correlation.tcl > $(basename $@).log 2>&1; \
		status=$$?; test $$status -ne 124 || echo "time-out after $(CHECK_SECONDS) s"; \
		test $$status -eq 0 || { tail -n 20 $(basename $@).log; exit 1; }
	! grep -m 10 -E '^\[(WARNING|ERROR)' $(basename $@).log
	mv $@.part $@
endef

$(SLACK_CORRELATION_DIR)/cts_%.tsv: $(SLACK_CTS_LAYOUT)/zsm.def $(SLACK_SESSION_INPUTS)
	$(call slack_session,SLACK_STAGE_DB=$(SLACK_CTS_LAYOUT)/zsm.odb SLACK_WIRES=placement)

$(SLACK_CORRELATION_DIR)/grt_%.tsv: $(SLACK_GRT_LAYOUT)/zsm.def $(SLACK_SESSION_INPUTS)
	$(call slack_session,SLACK_STAGE_DB=$(SLACK_GRT_LAYOUT)/zsm.odb SLACK_WIRES=global_routing)

$(SLACK_ROUTED_LAYOUT)/zsm_%.spef: $(SLACK_ROUTED_LAYOUT)/zsm.def
	test -s $@

$(SLACK_CORRELATION_DIR)/routed_%.tsv: $(SLACK_ROUTED_LAYOUT)/zsm.def $(SLACK_ROUTED_LAYOUT)/zsm_slow.spef \
		$(SLACK_ROUTED_LAYOUT)/zsm_typ.spef $(SLACK_ROUTED_LAYOUT)/zsm_fast.spef $(SLACK_SESSION_INPUTS)
	$(call slack_session,SLACK_STAGE_LAYOUT=$(SLACK_ROUTED_LAYOUT) SLACK_WIRES=spef)

slack-correlation: $(SLACK_TABLES) scripts/slack_correlation.py
	@test -n "$(SIGNOFF_TIMING)" || { echo "SIGNOFF_TIMING is not set: name the timing folder of the sign-off run to compare with" >&2; exit 1; }
	rm -f $(SLACK_CORRELATION_DIR)/report.txt $(SLACK_CORRELATION_DIR)/endpoints.tsv \
		$(SLACK_CORRELATION_DIR)/report.txt.part $(SLACK_CORRELATION_DIR)/endpoints.tsv.part
	scripts/slack_correlation.py --sessions $(SLACK_CORRELATION_DIR) --signoff $(SIGNOFF_TIMING) \
		--report $(SLACK_CORRELATION_DIR)/report.txt.part --endpoints $(SLACK_CORRELATION_DIR)/endpoints.tsv.part
	mv $(SLACK_CORRELATION_DIR)/endpoints.tsv.part $(SLACK_CORRELATION_DIR)/endpoints.tsv
	mv $(SLACK_CORRELATION_DIR)/report.txt.part $(SLACK_CORRELATION_DIR)/report.txt
