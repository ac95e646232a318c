# ----------------------------------------------------------------------
# views_check.mk    Hand-off constraints and models against flat timing
# ----------------------------------------------------------------------

SDC_CHECK_DIR       = $(BUILD_DIR)/views_sdc_check
SDC_CHECK_RUNS      = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
SDC_CHECK_REPORT    = $(SDC_CHECK_DIR)/views_sdc_check.rpt

# The fresh session times in the flow's own tool on the SPEF file, and
# moves no slack by more than its rounding; a port delay that is lost or
# off by a picosecond shows
SDC_CHECK_TOLERANCE = 1.0
ARC_TOLERANCE       = 1.0

# Arcs compared between the models and flat timing (port:clock). These
# fabric inputs meet their port's ready inside the block, so a ready's load
# can reach their checks.
ARC_INPUTS          = cr_req_valid:core_clk cr_req_desc[63]:core_clk wd_valid:core_clk rx_a_rd0_dq[0]:rx_clk_a
ARC_OUTPUTS         = rr_valid:core_clk tx_a_ca[0]:core_clk

# The bad constraints delay one fabric input by this much and misspell one
# pin of a false path, so the port and the SDC read must both miss
BAD_SDC_DIR         = $(SDC_CHECK_DIR)/selftest
BAD_SDC_RUN         = func_slow
BAD_SDC_PORT        = cr_req_valid
BAD_SDC_DELAY       = 50
BAD_SDC_PIN         = u_rx_a.wr_gray[0]
BAD_SDC_MISSES      = "$(BAD_SDC_RUN) sdc read, openroad" "$(BAD_SDC_RUN) sdc read, fresh" \
                      "$(BAD_SDC_RUN) port $(BAD_SDC_PORT) setup"

.PHONY: views-sdc-check views-sdc-check-selftest

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# The flow's own slacks: the project's constraints on the database
define flow_slacks
	@mkdir -p $(SDC_CHECK_DIR)
	@rm -f $@
	CORNER=$(2) MODE_SDC=$(abspath $(3)) VIEWS_DB=$(abspath $(VIEWS_DB)) SLACKS_FILE=$(abspath $@) \
	    $(RUN_LAYOUT) scripts/views_check/flow_slacks.tcl > $(SDC_CHECK_DIR)/flow_$(1)_$(2).log 2>&1 \
	    || { rm -f $@; echo "flow session $(1) $(2) failed, see $(SDC_CHECK_DIR)/flow_$(1)_$(2).log"; }
endef

$(SDC_CHECK_DIR)/flow_func_%.txt: $(BUILD_DIR)/views.key scripts/views_check/flow_slacks.tcl scripts/views_check/slacks.tcl \
                                    scripts/views_check/sram.tcl
	$(call flow_slacks,func,$*,$(SDC_FILE))

$(SDC_CHECK_DIR)/flow_shift_%.txt: $(BUILD_DIR)/views.key scripts/views_check/flow_slacks.tcl scripts/views_check/slacks.tcl \
                                    scripts/views_check/sram.tcl
	$(call flow_slacks,shift,$*,$(SHIFT_SDC_FILE))

# Each written SDC once in a new session on the hand-off views alone. It
# times in the flow's own tool, since OpenROAD's delay calculation and
# common-path credit move some port slacks by up to 28 ps on their own.
$(SDC_CHECK_DIR)/fresh_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.sdc scripts/views_check/fresh_slacks.tcl scripts/views_check/slacks.tcl
	@mkdir -p $(SDC_CHECK_DIR)
	@rm -f $@
	CORNER=$(lastword $(subst _, ,$*)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) CHECK_SDC=$(abspath $<) SLACKS_FILE=$(abspath $@) \
	    $(RUN_LAYOUT) scripts/views_check/fresh_slacks.tcl > $(SDC_CHECK_DIR)/fresh_$*.log 2>&1 \
	    || { rm -f $@; echo "fresh session $* failed, see $(SDC_CHECK_DIR)/fresh_$*.log"; }

# OpenROAD reads each one too, untimed, for objects it cannot find
$(SDC_CHECK_DIR)/read_%.log: $(VIEWS_DIR)/$(DESIGN)_%.sdc scripts/views_check/sdc_read.tcl
	@mkdir -p $(SDC_CHECK_DIR)
	CORNER=$(lastword $(subst _, ,$*)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) CHECK_SDC=$(abspath $<) \
	    $(RUN_CHECK) scripts/views_check/sdc_read.tcl > $@ 2>&1 || echo "OpenROAD read of $* failed, see $@"

# Flat arcs on the routed block, from the constraints of the models
$(SDC_CHECK_DIR)/flat_arcs_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.lib scripts/views_check/flat_arcs.tcl scripts/views_check/arcs.tcl \
                                  scripts/views_check/sram.tcl
	@mkdir -p $(SDC_CHECK_DIR)
	@rm -f $@
	CORNER=$* VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) MODEL_SDC=$(abspath $(VIEWS_SDC)) \
	    ARC_INPUTS='$(ARC_INPUTS)' ARC_OUTPUTS='$(ARC_OUTPUTS)' ARCS_FILE=$(abspath $@) \
	    $(RUN_LAYOUT) scripts/views_check/flat_arcs.tcl > $(SDC_CHECK_DIR)/flat_arcs_$*.log 2>&1 \
	    || { rm -f $@; echo "flat arcs at $* failed, see $(SDC_CHECK_DIR)/flat_arcs_$*.log"; }

# The same arcs of each model in a wrapper, with the loads and derates of
# the block's constraints
$(SDC_CHECK_DIR)/model_arcs_%.txt: $(VIEWS_LIBS) $(VIEWS_DIR)/$(DESIGN)_func_%.sdc \
                                   scripts/views_check/model_arcs.tcl scripts/views_check/arcs.tcl scripts/views_check/sram.tcl
	@mkdir -p $(SDC_CHECK_DIR)
	@rm -f $@ $(SDC_CHECK_DIR)/model_arcs_derated_$*.txt
	CORNER=$* VIEWS_DIR=$(abspath $(VIEWS_DIR)) CHECK_DIR=$(abspath $(SDC_CHECK_DIR)) \
	    BLOCK_SDC=$(abspath $(VIEWS_DIR)/$(DESIGN)_func_$*.sdc) ARC_INPUTS='$(ARC_INPUTS)' ARC_OUTPUTS='$(ARC_OUTPUTS)' \
	    ARCS_FILE=$(abspath $@) DERATED_ARCS_FILE=$(abspath $(SDC_CHECK_DIR)/model_arcs_derated_$*.txt) \
	    $(RUN_CHECK) scripts/views_check/model_arcs.tcl > $(SDC_CHECK_DIR)/model_arcs_$*.log 2>&1 \
	    || { rm -f $@; echo "model arcs at $* failed, see $(SDC_CHECK_DIR)/model_arcs_$*.log"; }

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# A session that fails leaves no result, which the comparison counts as
# a miss
views-sdc-check: views $(foreach run,$(SDC_CHECK_RUNS),$(foreach kind,flow_$(run).txt fresh_$(run).txt read_$(run).log,$(SDC_CHECK_DIR)/$(kind))) \
                 $(foreach corner,$(VIEWS_CORNERS),$(SDC_CHECK_DIR)/flat_arcs_$(corner).txt $(SDC_CHECK_DIR)/model_arcs_$(corner).txt)
	python3 scripts/views_check/compare.py --check-dir $(SDC_CHECK_DIR) --runs "$(SDC_CHECK_RUNS)" \
	    --corners "$(VIEWS_CORNERS)" --ports $(VIEWS_CHECK_DIR)/ports.txt --tolerance $(SDC_CHECK_TOLERANCE) \
	    --arc-tolerance $(ARC_TOLERANCE) --database $(VIEWS_DB) --report $(SDC_CHECK_REPORT)

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

$(BAD_SDC_DIR)/$(DESIGN)_$(BAD_SDC_RUN).sdc: $(VIEWS_DIR)/$(DESIGN)_$(BAD_SDC_RUN).sdc
	@mkdir -p $(BAD_SDC_DIR)
	awk -v port='[get_ports {$(BAD_SDC_PORT)}]' -v delay=$(BAD_SDC_DELAY) \
	    '$$1 == "set_input_delay" && / -max / && index($$0, port) { $$2 += delay; found = 1 } { print } \
	     END { exit !found }' $< \
	    | sed '0,/$(subst [,\[,$(subst ],\],$(BAD_SDC_PIN)))/s//$(subst [,\[,$(subst ],\],$(BAD_SDC_PIN)))_missing/' > $@
	@grep -q '$(subst [,\[,$(subst ],\],$(BAD_SDC_PIN)))_missing' $@ || { echo "selftest: no pin $(BAD_SDC_PIN) to misspell"; exit 1; }

# The bad constraints must fail, on the port and the read, with the flow's
# own slacks unchanged
views-sdc-check-selftest: $(BAD_SDC_DIR)/$(DESIGN)_$(BAD_SDC_RUN).sdc $(SDC_CHECK_DIR)/flow_$(BAD_SDC_RUN).txt views
	cp $(SDC_CHECK_DIR)/flow_$(BAD_SDC_RUN).txt $(BAD_SDC_DIR)/
	rm -f $(BAD_SDC_DIR)/fresh_$(BAD_SDC_RUN).txt
	CORNER=$(lastword $(subst _, ,$(BAD_SDC_RUN))) VIEWS_DIR=$(abspath $(VIEWS_DIR)) CHECK_SDC=$(abspath $<) \
	    SLACKS_FILE=$(abspath $(BAD_SDC_DIR)/fresh_$(BAD_SDC_RUN).txt) \
	    $(RUN_LAYOUT) scripts/views_check/fresh_slacks.tcl > $(BAD_SDC_DIR)/fresh_$(BAD_SDC_RUN).log 2>&1 || true
	CORNER=$(lastword $(subst _, ,$(BAD_SDC_RUN))) VIEWS_DIR=$(abspath $(VIEWS_DIR)) CHECK_SDC=$(abspath $<) \
	    $(RUN_CHECK) scripts/views_check/sdc_read.tcl > $(BAD_SDC_DIR)/read_$(BAD_SDC_RUN).log 2>&1 || true
	@test -s $(BAD_SDC_DIR)/fresh_$(BAD_SDC_RUN).txt || { echo "FAIL the bad constraints were not timed"; exit 1; }
	@if python3 scripts/views_check/compare.py --check-dir $(BAD_SDC_DIR) --runs $(BAD_SDC_RUN) \
	        --ports $(VIEWS_CHECK_DIR)/ports.txt --tolerance $(SDC_CHECK_TOLERANCE) --arc-tolerance $(ARC_TOLERANCE) \
	        --database $(VIEWS_DB) --report $(BAD_SDC_DIR)/views_sdc_check.rpt > /dev/null; then \
	    echo "FAIL the bad constraints passed"; exit 1; \
	fi
	@for miss in $(BAD_SDC_MISSES); do \
	    grep -E "^MISS $$miss" $(BAD_SDC_DIR)/views_sdc_check.rpt || { echo "FAIL no miss on $$miss"; exit 1; }; \
	done
	@echo "ok   bad constraints miss: $$(tail -1 $(BAD_SDC_DIR)/views_sdc_check.rpt | sed 's/^views check: //')"
