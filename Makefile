# ----------------------------------------------------------------------
# Makefile    Build of the dmc block from RTL to placement
# ----------------------------------------------------------------------

DESIGN         ?= dmc
BUILD_DIR      ?= build/$(DESIGN)
SDC_FILE       ?= constraints/func.sdc
RTL_FILES      ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))

SYNTH_DIR       = $(BUILD_DIR)/synth
REPORTS_DIR     = $(BUILD_DIR)/reports
LOGS_DIR        = $(BUILD_DIR)/logs
NETLIST         = $(SYNTH_DIR)/$(DESIGN).v

RUN_PICTURE     = QT_QPA_PLATFORM=offscreen taskset -c $(CPUS) openroad -no_init -exit
RUN_CHECK       = taskset -c $(CPUS) openroad -no_init -exit

all: place

include tools/tools.mk
-include model/model.mk tb/tb.mk

export FLOW_HOME
export FLOW_DIR    := $(CURDIR)/flow
export RESULTS_DIR := $(abspath $(BUILD_DIR))
export REPORTS_DIR := $(abspath $(REPORTS_DIR))

.PHONY: all synth floorplan place cts route final check-floorplan check-floorplan-selftest clean FORCE

# ----------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never on dates
# alone: each key file is rewritten only when its hash moves.
define content_key
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS      = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/settings.tcl
FLOORPLAN_INPUTS  = $(NETLIST) $(SYNTH_DIR)/sync_instances.txt $(SDC_FILE) \
                    flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/power.tcl flow/scan_swap.tcl
PLACE_INPUTS      = $(BUILD_DIR)/2_floorplan.odb $(SYNTH_DIR)/sync_instances.txt $(SDC_FILE) \
                    flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl

$(BUILD_DIR)/synth.key: FORCE
	$(call content_key,$(SYNTH_INPUTS))

$(BUILD_DIR)/floorplan.key: $(NETLIST) FORCE
	$(call content_key,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/place.key: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_key,$(PLACE_INPUTS))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth: $(NETLIST)
$(NETLIST): $(BUILD_DIR)/synth.key
	@test -f $(SDC_FILE) || { echo "missing constraints $(SDC_FILE)"; exit 1; }
	@mkdir -p $(LOGS_DIR)
	SYNTH_DIR=$(abspath $(SYNTH_DIR)) SDC_FILE=$(abspath $(SDC_FILE)) RTL_FILES="$(abspath $(RTL_FILES))" \
	    $(RUN_SYNTHESIS) > $(LOGS_DIR)/1_synth.log 2>&1 || { tail -20 $(LOGS_DIR)/1_synth.log; exit 1; }
	@grep "^synthesis:" $(LOGS_DIR)/1_synth.log
	@cat $(SYNTH_DIR)/summary.rpt

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.key
	@mkdir -p $(LOGS_DIR)
	NETLIST=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(SDC_FILE)) \
	    $(RUN_LAYOUT) flow/floorplan.tcl > $(LOGS_DIR)/2_floorplan.log 2>&1 || { tail -20 $(LOGS_DIR)/2_floorplan.log; exit 1; }
	@grep -E "^(floorplan|scan swap):" $(LOGS_DIR)/2_floorplan.log

place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.png
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.key
	@mkdir -p $(LOGS_DIR)
	START_DB=$(abspath $(BUILD_DIR)/2_floorplan.odb) NETLIST=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(SDC_FILE)) \
	    \
	    $(RUN_LAYOUT) flow/place.tcl > $(LOGS_DIR)/3_place.log 2>&1 || { tail -20 $(LOGS_DIR)/3_place.log; exit 1; }
	@grep -E "^scan stitch:" $(LOGS_DIR)/3_place.log
	@cat $(REPORTS_DIR)/3_place_summary.rpt

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb
	IMAGE_DEF=$(abspath $(BUILD_DIR)/3_place.def) IMAGE_PNG=$(abspath $@) \
	    $(RUN_PICTURE) flow/image.tcl > $(LOGS_DIR)/3_place_image.log 2>&1
	@test -s $@

cts route final:
	@echo "stage $@ is not written yet"
	@exit 1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/3_place.odb
	CHECK_DEF=$(abspath $(BUILD_DIR)/3_place.def) SYNC_LIST=$(abspath $(SYNTH_DIR)/sync_instances.txt) \
	    $(RUN_CHECK) scripts/check_floorplan.tcl

# Each bad case must fail, and for the reason that its file names
check-floorplan-selftest:
	@mkdir -p $(BUILD_DIR)
	@for case in tests/cases/*.def; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    CHECK_DEF=$(CURDIR)/$$case SYNC_LIST=$(CURDIR)/tests/cases/sync_instances.txt \
	        $(RUN_CHECK) scripts/check_floorplan.tcl > $(abspath $(BUILD_DIR))/check_selftest.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "FAIL $$case passed the check"; exit 1; fi; \
	    for word in $$expect; do \
	        grep -q "MISS $$word" $(abspath $(BUILD_DIR))/check_selftest.log || { echo "FAIL $$case: no miss on $$word"; exit 1; }; \
	    done; \
	    echo "ok   $$case fails on $$expect"; \
	done

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh
