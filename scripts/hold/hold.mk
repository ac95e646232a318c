# ----------------------------------------------------------------------
# hold.mk    Hold buffers of the routed block by path class
# ----------------------------------------------------------------------

HOLD_DB         ?= $(BUILD_DIR)/5_3_eco.odb
HOLD_DIR        ?= build/hold
HOLD_MODES       = func shift
HOLD_CORNERS     = fast slow

.PHONY: hold-report

# One session for each mode and corner, then the classes over all four.
# The report reads the routed database as it stands and never starts the
# layout stages.
hold-report:
	@test -s $(HOLD_DB) || { echo "missing routed database $(HOLD_DB)"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@for mode in $(HOLD_MODES); do \
	    for corner in $(HOLD_CORNERS); do \
	        rm -f $(HOLD_DIR)/hold_$${mode}_$$corner.rpt $(HOLD_DIR)/hold_$${mode}_$$corner.tsv; \
	        CORNER=$$corner HOLD_MODE=$$mode START_DB=$(abspath $(HOLD_DB)) \
	            SDC_FILE=$(abspath $(dir $(SDC_FILE))$$mode.sdc) HOLD_DIR=$(abspath $(HOLD_DIR)) \
	            $(RUN_LAYOUT) scripts/hold/hold_classes.tcl > $(HOLD_DIR)/hold_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(HOLD_DIR)/hold_$${mode}_$$corner.log; exit 1; }; \
	        echo "hold classes: $(HOLD_DIR)/hold_$${mode}_$$corner.rpt"; \
	    done; \
	done
	@HOLD_DIR=$(HOLD_DIR) tclsh scripts/hold/hold_summary.tcl
