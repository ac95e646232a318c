# ----------------------------------------------------------------------
# Makefile    Build of the dmc block from RTL to GDS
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
RUN_STREAM      = taskset -c $(CPUS) klayout -zz

all: place

include tools/tools.mk
-include model/model.mk tb/tb.mk
-include scripts/scan_shift/scan.mk
-include scripts/figures/figures.mk
-include scripts/lanes/lanes.mk
-include scripts/hold/hold.mk
-include flow/views.mk
-include scripts/views_check/views_check.mk

export FLOW_HOME
export FLOW_DIR    := $(CURDIR)/flow
export RESULTS_DIR := $(abspath $(BUILD_DIR))
export REPORTS_DIR := $(abspath $(REPORTS_DIR))

.PHONY: all synth floorplan place cts route eco final check-floorplan check-floorplan-selftest clean FORCE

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
                    flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/power.tcl flow/bump_sites.tcl flow/scan_swap.tcl
PLACE_INPUTS      = $(BUILD_DIR)/2_floorplan.odb $(SYNTH_DIR)/sync_instances.txt $(SDC_FILE) \
                    flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl
LAYOUT_COMMON     = $(SDC_FILE) constraints/common.sdc flow/settings.tcl flow/setup.tcl \
                    flow/clock_plan.tcl flow/report.tcl
CTS_INPUTS        = $(BUILD_DIR)/3_place.odb $(LAYOUT_COMMON) flow/cts.tcl flow/shift_hold.tcl constraints/shift.sdc
GRT_INPUTS        = $(BUILD_DIR)/4_cts.odb $(LAYOUT_COMMON) flow/route.tcl
ROUTE_INPUTS      = $(BUILD_DIR)/5_1_grt.odb $(LAYOUT_COMMON) flow/route.tcl tools/routed_repair.tcl
ECO_INPUTS        = $(BUILD_DIR)/5_route.odb $(LAYOUT_COMMON) flow/eco.tcl flow/scan_hold.tcl constraints/shift.sdc
FINAL_INPUTS      = $(BUILD_DIR)/5_3_eco.odb flow/settings.tcl flow/final.tcl flow/gds_merge.py flow/image.tcl

$(BUILD_DIR)/synth.key: FORCE
	$(call content_key,$(SYNTH_INPUTS))

$(BUILD_DIR)/floorplan.key: $(NETLIST) FORCE
	$(call content_key,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/place.key: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_key,$(PLACE_INPUTS))

$(BUILD_DIR)/cts.key: $(BUILD_DIR)/3_place.odb FORCE
	$(call content_key,$(CTS_INPUTS))

$(BUILD_DIR)/grt.key: $(BUILD_DIR)/4_cts.odb FORCE
	$(call content_key,$(GRT_INPUTS))

$(BUILD_DIR)/route.key: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call content_key,$(ROUTE_INPUTS))

$(BUILD_DIR)/eco.key: $(BUILD_DIR)/5_route.odb FORCE
	$(call content_key,$(ECO_INPUTS))

$(BUILD_DIR)/final.key: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call content_key,$(FINAL_INPUTS))

# The router writes every violation it leaves to its report, so a report
# that is missing or holds anything fails the stage
define router_clean
	@test -f $(1) || { echo "missing router report $(1)"; exit 1; }
	@test ! -s $(1) || { echo "router violations in $(1):"; grep -c "violation" $(1); exit 1; }
endef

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
	@grep -E "^(floorplan|scan swap|bump sites):" $(LOGS_DIR)/2_floorplan.log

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

cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.key
	@mkdir -p $(LOGS_DIR)
	START_DB=$(abspath $(BUILD_DIR)/3_place.odb) SDC_FILE=$(abspath $(SDC_FILE)) \
	    $(RUN_LAYOUT) flow/cts.tcl > $(LOGS_DIR)/4_cts.log 2>&1 || { tail -20 $(LOGS_DIR)/4_cts.log; exit 1; }
	@grep -E "^(lane delay|lane bits|rx tree):" $(LOGS_DIR)/4_cts.log
	@cat $(REPORTS_DIR)/4_cts_summary.rpt
	START_DB=$(abspath $(BUILD_DIR)/4_1_cts.odb) SDC_FILE=$(abspath constraints/shift.sdc) \
	    $(RUN_LAYOUT) flow/shift_hold.tcl > $(LOGS_DIR)/4_2_shift_hold.log 2>&1 || { tail -20 $(LOGS_DIR)/4_2_shift_hold.log; exit 1; }
	@grep -E "^worst slack" $(LOGS_DIR)/4_2_shift_hold.log

# Global route and its repair are saved apart, so that detailed routing
# can restart from them
route: $(BUILD_DIR)/5_route.odb
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/grt.key
	@mkdir -p $(LOGS_DIR)
	START_DB=$(abspath $(BUILD_DIR)/4_cts.odb) SDC_FILE=$(abspath $(SDC_FILE)) ROUTE_STEP=global \
	    $(RUN_LAYOUT) flow/route.tcl > $(LOGS_DIR)/5_1_grt.log 2>&1 || { tail -20 $(LOGS_DIR)/5_1_grt.log; exit 1; }
	@cat $(REPORTS_DIR)/5_1_grt_summary.rpt

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.key
	@mkdir -p $(LOGS_DIR)
	START_DB=$(abspath $(BUILD_DIR)/5_1_grt.odb) SDC_FILE=$(abspath $(SDC_FILE)) ROUTE_STEP=detail \
	    $(RUN_LAYOUT) flow/route.tcl > $(LOGS_DIR)/5_2_route.log 2>&1 || { tail -20 $(LOGS_DIR)/5_2_route.log; exit 1; }
	@cat $(REPORTS_DIR)/5_route_summary.rpt
	$(call router_clean,$(REPORTS_DIR)/5_2_route_drc.rpt)
	$(call router_clean,$(REPORTS_DIR)/5_2_repair_drc.rpt)

# Lane bits centred on the routed wires, then hold cells on the paths from
# the scan inputs, the last changes to the layout
eco: $(BUILD_DIR)/5_3_eco.odb
$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/eco.key
	@mkdir -p $(LOGS_DIR)
	START_DB=$(abspath $(BUILD_DIR)/5_route.odb) SDC_FILE=$(abspath $(SDC_FILE)) \
	    $(RUN_LAYOUT) flow/eco.tcl > $(LOGS_DIR)/5_3_eco.log 2>&1 || { tail -20 $(LOGS_DIR)/5_3_eco.log; exit 1; }
	@grep "^lane eco:" $(LOGS_DIR)/5_3_eco.log
	$(call router_clean,$(REPORTS_DIR)/5_3_eco_drc.rpt)
	START_DB=$(abspath $(BUILD_DIR)/5_3_lane.odb) SDC_FILE=$(abspath constraints/shift.sdc) \
	    $(RUN_LAYOUT) flow/scan_hold.tcl > $(LOGS_DIR)/5_4_scan_hold.log 2>&1 || { tail -20 $(LOGS_DIR)/5_4_scan_hold.log; exit 1; }
	@grep "^scan hold:" $(LOGS_DIR)/5_4_scan_hold.log
	$(call router_clean,$(REPORTS_DIR)/5_4_scan_hold_drc.rpt)

# Stream merge: cell layouts from the platform, the SRAM macros as their
# LEF outlines
FINAL_DIR       = $(BUILD_DIR)/final
PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
MACRO_MASTERS   = fakeram_256x64 fakeram7_128x64 fakeram7_64x256
STREAM_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS      = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final: $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).png
$(FINAL_DIR)/$(DESIGN).def: $(BUILD_DIR)/final.key
	@mkdir -p $(LOGS_DIR)
	START_DB=$(abspath $(BUILD_DIR)/5_3_eco.odb) FINAL_DIR=$(abspath $(FINAL_DIR)) \
	    $(RUN_LAYOUT) flow/final.tcl > $(LOGS_DIR)/6_final.log 2>&1 || { tail -20 $(LOGS_DIR)/6_final.log; exit 1; }

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def
	$(RUN_STREAM) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(abspath $<) -rd top=$(DESIGN) \
	    -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" -rd allow_empty="$(MACRO_MASTERS)" \
	    -rd out_file=$(abspath $@) \
	    -r flow/gds_merge.py > $(LOGS_DIR)/6_gds.log 2>&1 || { tail -20 $(LOGS_DIR)/6_gds.log; exit 1; }
	@grep "^gds merge:" $(LOGS_DIR)/6_gds.log

$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DIR)/$(DESIGN).def
	IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) \
	    $(RUN_PICTURE) flow/image.tcl > $(LOGS_DIR)/6_image.log 2>&1
	@test -s $@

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

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The whole sign-off from a clean checkout: the layout to GDS, the project's
# own checks, then the sign-off command. Every check runs even after one
# fails, and the target fails if any did. It runs outside CI. SIGNOFF_ARGS
# passes options to the sign-off command, such as --release. The command
# writes runs/signoff.csv (--record) only in a run of its own, never
# together with --release.
SIGNOFF_ARGS  ?=
SIGNOFF_CHECKS = bench-window32 bench-lane-selftest bench-refresh-selftest figures figures-selftest lanes \
                 check-floorplan check-floorplan-selftest scan-sim scan-sim-selftest reset-x reset-x-selftest \
                 views views-sdc-check views-sdc-check-selftest equiv equiv-selftest

.PHONY: signoff
signoff: final
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "=== sign-off"; \
	signoff run signoff/dmc.toml -j 4 $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
