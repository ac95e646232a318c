# ----------------------------------------------------------------------
# views.mk    Hand-off views of the routed block
# ----------------------------------------------------------------------

VIEWS_DB         ?= $(BUILD_DIR)/5_3_eco.odb
VIEWS_DIR         = $(BUILD_DIR)/views
VIEWS_SDC_DIR     = $(BUILD_DIR)/views_sdc
VIEWS_RAW_DIR     = $(BUILD_DIR)/views_raw
VIEWS_CHECK_DIR   = $(BUILD_DIR)/views_check
VIEWS_CORNERS     = slow fast
VIEWS_MODES       = func shift
SHIFT_SDC_FILE    = constraints/shift.sdc

VIEWS_SDC         = $(VIEWS_SDC_DIR)/$(notdir $(SDC_FILE))
VIEWS_CONSTRAINTS = $(wildcard $(dir $(SDC_FILE))*.sdc)
VIEWS_LIBS        = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_BLOCK_SDCS  = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEWS_FILES       = $(DESIGN).lef $(DESIGN).v $(notdir $(VIEWS_BLOCK_SDCS)) \
                    $(foreach corner,$(VIEWS_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef)

.PHONY: views

# The views take the routed database as it stands and never start the
# layout stages, so a database given in VIEWS_DB needs no flow behind it
$(BUILD_DIR)/views.key: FORCE
	@test -s $(VIEWS_DB) || { echo "missing routed database $(VIEWS_DB)"; exit 1; }
	$(call content_key,$(VIEWS_DB) $(VIEWS_CONSTRAINTS) flow/settings.tcl flow/views.tcl flow/views_sdc.tcl)

# ----------------------------------------------------------------------
# Constraints for the timing models
# ----------------------------------------------------------------------

# A timing model can count the driving cell of a clock port into every
# arc, so the models are timed from a copy of the constraints without one
$(VIEWS_SDC): $(BUILD_DIR)/views.key
	@mkdir -p $(VIEWS_SDC_DIR)
	@for file in $(VIEWS_CONSTRAINTS); do \
	    sed '/^[[:space:]]*set_driving_cell/{:join;/\\$$/{N;b join};d}' $$file > $(VIEWS_SDC_DIR)/$$(basename $$file); \
	done
	@! grep -n set_driving_cell $(VIEWS_SDC_DIR)/*.sdc

# ----------------------------------------------------------------------
# Views, one session a corner
# ----------------------------------------------------------------------

# The slow session also writes the abstract and the netlist
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_SDC)
	@mkdir -p $(LOGS_DIR)
	CORNER=$* VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
	    $(RUN_LAYOUT) flow/views.tcl > $(LOGS_DIR)/7_views_$*.log 2>&1 \
	    || { tail -20 $(LOGS_DIR)/7_views_$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------
# Block constraints, one session a mode and corner
# ----------------------------------------------------------------------

# Each reads the corner's SPEF, which the session of its model writes. The
# port delays come out as numbers, since the reference registers that the
# constraints name are no part of the chip's netlist.
define views_sdc
	@mkdir -p $(LOGS_DIR) $(VIEWS_RAW_DIR)
	MODE=$(1) CORNER=$(2) MODE_SDC=$(abspath $(3)) VIEWS_DB=$(abspath $(VIEWS_DB)) \
	    VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_RAW_DIR=$(abspath $(VIEWS_RAW_DIR)) \
	    $(RUN_LAYOUT) flow/views_sdc.tcl > $(LOGS_DIR)/7_views_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(LOGS_DIR)/7_views_$(1)_$(2).log; rm -f $@; exit 1; }
	@grep "^views sdc: [a-z]" $(LOGS_DIR)/7_views_$(1)_$(2).log
endef

$(VIEWS_DIR)/$(DESIGN)_func_%.sdc: $(VIEWS_DIR)/$(DESIGN)_%.lib
	$(call views_sdc,func,$*,$(SDC_FILE))

$(VIEWS_DIR)/$(DESIGN)_shift_%.sdc: $(VIEWS_DIR)/$(DESIGN)_%.lib
	$(call views_sdc,shift,$*,$(SHIFT_SDC_FILE))

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# Every view must be there and name the block, the constraints must stand
# alone, and the abstract and each model must hold every bit of every port
# of the netlist
views: $(VIEWS_LIBS) $(VIEWS_BLOCK_SDCS)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@cd $(VIEWS_DIR) && for file in $(VIEWS_FILES); do \
	    test -s $$file || { echo "views: $$file missing or empty"; exit 1; }; \
	done
	@cd $(VIEWS_DIR) && \
	    grep -q '^MACRO $(DESIGN)$$'             $(DESIGN).lef && \
	    grep -q '^module $(DESIGN) '             $(DESIGN).v && \
	    for sdc in $(notdir $(VIEWS_BLOCK_SDCS)); do \
	        grep -q '^current_design $(DESIGN)$$'    $$sdc || exit 1; \
	    done && \
	    for corner in $(VIEWS_CORNERS); do \
	        grep -q '^  cell ("$(DESIGN)")'      $(DESIGN)_$$corner.lib && \
	        grep -q '^\*DESIGN "$(DESIGN)"'      $(DESIGN)_$$corner.spef || exit 1; \
	    done || { echo "views: a view does not name $(DESIGN)"; exit 1; }
	@cd $(VIEWS_DIR) && if grep -nE -- '-reference_pin|\$$::|^[[:space:]]*(source|proc|set|if|foreach|namespace)[[:space:]]' \
	        $(notdir $(VIEWS_BLOCK_SDCS)) > $(abspath $(VIEWS_CHECK_DIR))/sdc_flow_lines.txt; then \
	    head -5 $(abspath $(VIEWS_CHECK_DIR))/sdc_flow_lines.txt; \
	    echo "views: the constraints above depend on the flow"; exit 1; \
	fi
	@awk '/^ *(input|output|inout) / { \
	        name = $$NF; sub(/;$$/, "", name); \
	        if ($$2 !~ /^\[/) { print name; next } \
	        split(substr($$2, 2, length($$2) - 2), range, ":"); \
	        low = range[1] < range[2] ? range[1] : range[2]; \
	        high = range[1] < range[2] ? range[2] : range[1]; \
	        for (bit = low; bit <= high; bit++) print name "[" bit "]" \
	    }' $(VIEWS_DIR)/$(DESIGN).v | sort > $(VIEWS_CHECK_DIR)/ports.txt
	@test -s $(VIEWS_CHECK_DIR)/ports.txt || { echo "views: no ports in $(DESIGN).v"; exit 1; }
	@awk '/^  PIN / { print $$2 }' $(VIEWS_DIR)/$(DESIGN).lef | sort > $(VIEWS_CHECK_DIR)/$(DESIGN).lef.pins
	@for corner in $(VIEWS_CORNERS); do \
	    grep -o '^ *pin("[^"]*")' $(VIEWS_DIR)/$(DESIGN)_$$corner.lib | sed 's/.*pin("\(.*\)")/\1/' \
	        | sort > $(VIEWS_CHECK_DIR)/$(DESIGN)_$$corner.lib.pins; \
	done
	@cd $(VIEWS_CHECK_DIR) && status=0; \
	    for pins in *.pins; do \
	        missing=$$(comm -23 ports.txt $$pins | wc -l); \
	        printf "views: %-16s %5d of %d ports\n" $${pins%.pins} $$(($$(wc -l < ports.txt) - missing)) $$(wc -l < ports.txt); \
	        if [ $$missing -gt 0 ]; then comm -23 ports.txt $$pins | head -5 | sed 's/^/views:   missing /'; status=1; fi; \
	    done; \
	    exit $$status
	@layers=$$(sed -n '/^  OBS/,/^  END/s/^ *LAYER \(M[0-9]\) ;/\1/p' $(VIEWS_DIR)/$(DESIGN).lef | sort -u | xargs); \
	    echo "views: $(DESIGN).lef obstructions on $$layers"; \
	    for layer in M1 M2 M3 M4 M5 M6 M7; do \
	        case " $$layers " in *" $$layer "*) ;; *) echo "views: no obstruction on $$layer"; exit 1;; esac; \
	    done
	@physical=$$(grep -cE '^ *(FILLER|DECAP|TAPCELL)' $(VIEWS_DIR)/$(DESIGN).v); \
	    echo "views: $(DESIGN).v physical-only cells $$physical"; \
	    test $$physical -eq 0
	@cd $(VIEWS_DIR) && for file in $(VIEWS_FILES); do \
	    printf "views: %-16s %12d bytes\n" $$file $$(stat -c %s $$file); \
	done
