# ----------------------------------------------------------------------
# lanes.mk    Lane table of the routed block
# ----------------------------------------------------------------------

LANES_DB        ?= $(BUILD_DIR)/5_3_eco.odb
LANES_DIR       ?= build/lanes
LANES_DOC       ?= doc/lanes.rst
LANES_SOURCE    ?=
LANES_CORNERS    = slow fast

.PHONY: lanes lanes-selftest

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

# The table takes the routed database as it stands and never starts the
# layout stages. One corner a session, then the document from both; the
# document is written even when a lane misses, and the target then fails.
lanes:
	@test -s $(LANES_DB) || { echo "missing routed database $(LANES_DB)"; exit 1; }
	@mkdir -p $(LANES_DIR)
	@status=0; \
	for corner in $(LANES_CORNERS); do \
	    rm -f $(LANES_DIR)/lanes_$$corner.tcl; \
	    CORNER=$$corner START_DB=$(abspath $(LANES_DB)) SDC_FILE=$(abspath $(SDC_FILE)) LANES_DIR=$(abspath $(LANES_DIR)) \
	        $(RUN_LAYOUT) scripts/lanes/lanes.tcl > $(LANES_DIR)/lanes_$$corner.log 2>&1 \
	        || { tail -20 $(LANES_DIR)/lanes_$$corner.log; status=1; }; \
	done; \
	LANES_DIR=$(abspath $(LANES_DIR)) LANES_DOC=$(LANES_DOC) LANES_DB=$(LANES_DB) LANES_SOURCE='$(LANES_SOURCE)' \
	    tclsh scripts/lanes/lanes_doc.tcl || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

# The bad layout of the figures self-test must fail the table on its late
# capture flop and its delayed lane bit, with every figure measured
LANES_BAD_DOC    = $(BAD_DIR)/lanes.rst
LANES_BAD_MISSES = "rx_$(BAD_RX_CHANNEL) capture spread" "tx $(BAD_TX_LANE) window"

lanes-selftest: $(BAD_DB)
	@rm -f $(LANES_BAD_DOC)
	@$(MAKE) --no-print-directory lanes LANES_DB=$(BAD_DB) LANES_DIR=$(BAD_DIR)/lanes LANES_DOC=$(LANES_BAD_DOC) \
	    LANES_SOURCE="figures self-test layout" > $(BAD_DIR)/lanes.out 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL bad layout passed the lane table"; exit 1; fi; \
	test -s $(LANES_BAD_DOC) || { echo "FAIL no lane table"; tail -20 $(BAD_DIR)/lanes.out; exit 1; }; \
	if grep ": not measured" $(LANES_BAD_DOC); then echo "FAIL figures not measured"; exit 1; fi; \
	for figure in $(LANES_BAD_MISSES); do \
	    grep -q "^- $$figure: " $(LANES_BAD_DOC) || { echo "FAIL no miss on $$figure"; exit 1; }; \
	    grep "^- $$figure: " $(LANES_BAD_DOC); \
	done; \
	grep -E "^(rx_$(BAD_RX_CHANNEL)|$(BAD_TX_LANE)) .* MISS$$" $(LANES_BAD_DOC); \
	echo "ok   bad layout fails the lane table: $$(sed -n 's|^lanes: $(LANES_BAD_DOC), ||p' $(BAD_DIR)/lanes.out)"
