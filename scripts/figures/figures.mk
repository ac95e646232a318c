# ----------------------------------------------------------------------
# figures.mk    Clock, lane and cell figures of the routed block
# ----------------------------------------------------------------------

FIGURES_DIR     ?= build/figures
FIGURES_DB      ?= $(BUILD_DIR)/5_3_eco.odb
FIGURES_CORNERS  = slow fast

# The bad layout delays one capture flop of this read lane and one bit of
# this write lane, so these figures must miss
BAD_DIR          = $(FIGURES_DIR)/selftest
BAD_DB           = $(BAD_DIR)/5_route_bad.odb
BAD_RX_CHANNEL   = a
BAD_TX_LANE      = b_ca
BAD_TX_BIT       = tx_$(BAD_TX_LANE)[0]
BAD_MISSES       = "rx_$(BAD_RX_CHANNEL) capture spread" "tx $(BAD_TX_LANE) window"

.PHONY: figures figures-selftest

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# One corner a session; both run, and a miss at either fails the target
figures: $(FIGURES_DB)
	@mkdir -p $(FIGURES_DIR)
	@status=0; \
	for corner in $(FIGURES_CORNERS); do \
	    rm -f $(FIGURES_DIR)/figures_$$corner.rpt; \
	    CORNER=$$corner START_DB=$(abspath $<) SDC_FILE=$(abspath $(SDC_FILE)) FIGURES_DIR=$(abspath $(FIGURES_DIR)) \
	        $(RUN_LAYOUT) scripts/figures/figures.tcl > $(FIGURES_DIR)/figures_$$corner.log 2>&1 || status=1; \
	    echo "== $$corner"; \
	    cat $(FIGURES_DIR)/figures_$$corner.rpt 2>/dev/null || { tail -20 $(FIGURES_DIR)/figures_$$corner.log; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

$(BAD_DB): $(FIGURES_DB) scripts/figures/make_bad.tcl
	@mkdir -p $(BAD_DIR)
	START_DB=$(abspath $<) BAD_DB=$(abspath $@) BAD_RX_CHANNEL=$(BAD_RX_CHANNEL) BAD_TX_BIT='$(BAD_TX_BIT)' \
	    $(RUN_LAYOUT) scripts/figures/make_bad.tcl > $(BAD_DIR)/make_bad.log 2>&1 \
	    || { tail -20 $(BAD_DIR)/make_bad.log; exit 1; }

# The bad layout must fail at each corner, on the expected figures and
# with every figure measured
figures-selftest: $(BAD_DB)
	@for corner in $(FIGURES_CORNERS); do \
	    report=$(BAD_DIR)/figures_$$corner.rpt; \
	    rm -f $$report; \
	    CORNER=$$corner START_DB=$(abspath $<) SDC_FILE=$(abspath $(SDC_FILE)) FIGURES_DIR=$(abspath $(BAD_DIR)) \
	        $(RUN_LAYOUT) scripts/figures/figures.tcl > $(BAD_DIR)/figures_$$corner.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "FAIL $$corner: bad layout passed"; exit 1; fi; \
	    test -s $$report || { echo "FAIL $$corner: no report"; tail -20 $(BAD_DIR)/figures_$$corner.log; exit 1; }; \
	    grep -Eq '^figures: [0-9]+ passed, [1-9][0-9]* missed$$' $$report || { echo "FAIL $$corner: no verdict"; exit 1; }; \
	    if grep '^FAIL ' $$report; then echo "FAIL $$corner: figures not measured"; exit 1; fi; \
	    for figure in $(BAD_MISSES); do \
	        grep -q "^MISS $$figure:" $$report || { echo "FAIL $$corner: no miss on $$figure"; exit 1; }; \
	        grep "^MISS $$figure:" $$report; \
	    done; \
	    echo "ok   $$corner: bad layout misses $$(tail -1 $$report | sed 's/^figures: //')"; \
	done
