# ----------------------------------------------------------------------
# eco.mk    Release 1.1: refresh debt ECO on the release database
# ----------------------------------------------------------------------

ECO_NAME        = dmc_1_1
ECO_DIR         = build/$(ECO_NAME)
ECO_SRC         = $(ECO_DIR)/src
ECO_RTL         = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_REPORTS     = $(ECO_DIR)/reports
ECO_LOGS        = $(ECO_DIR)/logs

# Start: the routed release database and the final DEF that make final
# writes from it
ECO_START_DB    = $(BUILD_DIR)/5_3_eco.odb
ECO_START_DEF   = $(FINAL_DIR)/$(DESIGN).def
ECO_START_V     = $(FINAL_DIR)/$(DESIGN).v
ECO_DB          = $(ECO_DIR)/eco_4_routed.odb
ECO_FINAL_DIR   = $(ECO_DIR)/final

ECO_ENV         = RESULTS_DIR=$(abspath $(ECO_DIR)) REPORTS_DIR=$(abspath $(ECO_REPORTS))

# Checks of the ECO layout call this Makefile again with BUILD_DIR set to
# the ECO folder; the rules below belong to the release build only
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_DIR)))

.PHONY: eco-src eco-synth eco-insert eco-route eco-final eco-bench eco-bench-release eco-figures \
        eco-figures-selftest eco-lanes eco-check-floorplan eco-check-floorplan-selftest eco-scan-sim eco-reset-x eco-views \
        eco-views-sdc-check eco-equiv eco-equiv-selftest eco-except signoff-1.1

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The release sources are copied and patched, never edited in place
ECO_SRC_INPUTS  = $(RTL_FILES) $(wildcard tb/*.sv tb/*.mk tb/models/*.sv model/* tools/*) eco/rtl.patch eco/bench.patch

$(ECO_DIR)/src.key: FORCE
	$(call content_key,$(ECO_SRC_INPUTS))

eco-src: $(ECO_SRC)/.patched
$(ECO_SRC)/.patched: $(ECO_DIR)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tools $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 -s -d $(ECO_SRC) < eco/bench.patch
	@touch $@

# ----------------------------------------------------------------------
# Synthesis of the copy, with the release script
# ----------------------------------------------------------------------

eco-synth: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)"

# ----------------------------------------------------------------------
# Cones and their insertion
# ----------------------------------------------------------------------

ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

ECO_INSERT_INPUTS = $(ECO_DIR)/synth/$(DESIGN).v $(ECO_DIR)/synth/registers.tsv eco/registers.txt \
                    $(ECO_START_DB) $(ECO_START_V) $(SYNTH_DIR)/registers.tsv $(LAYOUT_COMMON) \
                    flow/eco_cones.py flow/eco_insert.tcl flow/eco_halos.tcl

$(ECO_DIR)/insert.key: eco-synth final FORCE
	@mkdir -p $(ECO_DIR)
	$(call content_key,$(ECO_INSERT_INPUTS))

eco-insert: $(ECO_DIR)/eco_1_placed.odb
$(ECO_DIR)/eco_1_placed.odb: $(ECO_DIR)/insert.key
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	python3 flow/eco_cones.py --netlist $(ECO_DIR)/synth/$(DESIGN).v --register-record $(ECO_DIR)/synth/registers.tsv \
	    --registers eco/registers.txt --start-netlist $(ECO_START_V) --start-register-record $(SYNTH_DIR)/registers.tsv \
	    --lef $(ECO_LEFS) --tcl $(ECO_DIR)/eco_cones.tcl --report $(ECO_REPORTS)/eco_cones.rpt
	$(ECO_ENV) START_DB=$(abspath $(ECO_START_DB)) SDC_FILE=$(abspath $(SDC_FILE)) ECO_CONES=$(abspath $(ECO_DIR)/eco_cones.tcl) \
	    $(RUN_LAYOUT) flow/eco_insert.tcl > $(ECO_LOGS)/eco_1_insert.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_1_insert.log; exit 1; }
	@grep "^eco insert:" $(ECO_LOGS)/eco_1_insert.log
	@python3 flow/eco_except.py --report $(ECO_REPORTS)/eco_insert.rpt --config signoff/$(ECO_NAME).toml \
	    || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------
# Route of the changed nets, with clock and lane nets held
# ----------------------------------------------------------------------

# Nets whose wires are cleared before the route, where the router finds no
# access to a pin of a net that the ECO did not touch (none so far)
ECO_CLEAR_NETS  ?=
ECO_TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# A route round: $(1) the placed DEF, $(2) its touched nets, $(3) the
# round's prefix. The changed nets are routed in a session of their own
# with the clock and lane nets as special nets, and their wiring is
# spliced into the placed DEF, which is then read into a database.
define eco_route_round
	python3 flow/def_hold_nets.py --tech-lef $(ECO_TECH_LEF) --free $(2) --held-out $(ECO_DIR)/$(3)_held_nets.txt \
	    --clock-clearance M4,M5,M6,M7 \
	    $(1) $(ECO_DIR)/$(3)_held.def > $(ECO_LOGS)/$(3)_hold.log 2>&1 || { tail -20 $(ECO_LOGS)/$(3)_hold.log; exit 1; }
	@cat $(ECO_LOGS)/$(3)_hold.log
	ECO_HELD_DEF=$(abspath $(ECO_DIR)/$(3)_held.def) ECO_ROUTED_DEF=$(abspath $(ECO_DIR)/$(3)_router.def) \
	    ECO_DRC_REPORT=$(abspath $(ECO_REPORTS)/$(3)_route_drc.rpt) \
	    ECO_CONGESTION_REPORT=$(abspath $(ECO_REPORTS)/$(3)_congestion.rpt) ECO_CLEAR_NETS=$(ECO_CLEAR_NETS) \
	    $(RUN_LAYOUT) flow/eco_route.tcl > $(ECO_LOGS)/$(3)_route.log 2>&1 || { tail -20 $(ECO_LOGS)/$(3)_route.log; exit 1; }
	$(call router_clean,$(ECO_REPORTS)/$(3)_route_drc.rpt)
	python3 flow/def_splice.py --tech-lef $(ECO_TECH_LEF) --held $(ECO_DIR)/$(3)_held_nets.txt \
	    --rerouted $(ECO_REPORTS)/$(3)_rerouted_nets.txt $(1) $(ECO_DIR)/$(3)_router.def $(ECO_DIR)/$(3)_routed.def \
	    > $(ECO_LOGS)/$(3)_splice.log 2>&1 || { tail -20 $(ECO_LOGS)/$(3)_splice.log; exit 1; }
	@cat $(ECO_LOGS)/$(3)_splice.log
	ECO_DEF=$(abspath $(ECO_DIR)/$(3)_routed.def) ECO_DB=$(abspath $(ECO_DIR)/$(3)_routed.odb) \
	    $(RUN_LAYOUT) flow/eco_load.tcl > $(ECO_LOGS)/$(3)_load.log 2>&1 || { tail -20 $(ECO_LOGS)/$(3)_load.log; exit 1; }
	$(ECO_ENV) START_DB=$(abspath $(ECO_DIR)/$(3)_routed.odb) SDC_FILE=$(abspath $(SDC_FILE)) ECO_STAGE=$(3) \
	    $(RUN_LAYOUT) flow/eco_report.tcl > $(ECO_LOGS)/$(3)_report.log 2>&1 || { tail -20 $(ECO_LOGS)/$(3)_report.log; exit 1; }
	@sed -n '/^lane/q;p' $(ECO_REPORTS)/$(3)_summary.rpt | grep -v " 0$$" || true
endef

ECO_ROUTE_SCRIPTS = flow/def_hold_nets.py flow/eco_route.tcl flow/def_splice.py flow/eco_load.tcl flow/eco_report.tcl

$(ECO_DIR)/eco_2_routed.odb: $(ECO_DIR)/eco_1_placed.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco_route_round,$(ECO_DIR)/eco_1_placed.def,$(ECO_DIR)/eco_1_touched_nets.txt,eco_2)

# Setup and hold of the new cones on extracted wires: new buffers and new
# cells resized, then their nets routed again
$(ECO_DIR)/eco_3_repaired.odb: $(ECO_DIR)/eco_2_routed.odb flow/eco_repair.tcl flow/eco_halos.tcl
	$(ECO_ENV) START_DB=$(abspath $<) SDC_FILE=$(abspath $(SDC_FILE)) ECO_INSERT_REPORT=$(abspath $(ECO_REPORTS)/eco_insert.rpt) \
	    $(RUN_LAYOUT) flow/eco_repair.tcl > $(ECO_LOGS)/eco_3_repair.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_3_repair.log; exit 1; }
	@grep "^eco repair:" $(ECO_LOGS)/eco_3_repair.log

eco-route: $(ECO_DB)
$(ECO_DB): $(ECO_DIR)/eco_3_repaired.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco_route_round,$(ECO_DIR)/eco_3_repaired.def,$(ECO_DIR)/eco_3_touched_nets.txt,eco_4)

# ----------------------------------------------------------------------
# Final DEF, netlist, GDS and picture
# ----------------------------------------------------------------------

eco-final: $(ECO_FINAL_DIR)/$(DESIGN).gds $(ECO_FINAL_DIR)/$(DESIGN).png
$(ECO_FINAL_DIR)/$(DESIGN).def: $(ECO_DB) flow/final.tcl
	START_DB=$(abspath $<) FINAL_DIR=$(abspath $(ECO_FINAL_DIR)) \
	    $(RUN_LAYOUT) flow/final.tcl > $(ECO_LOGS)/eco_4_final.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_4_final.log; exit 1; }

$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_FINAL_DIR)/$(DESIGN).def
	$(RUN_STREAM) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(abspath $<) -rd top=$(DESIGN) \
	    -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" -rd allow_empty="$(MACRO_MASTERS)" \
	    -rd out_file=$(abspath $@) \
	    -r flow/gds_merge.py > $(ECO_LOGS)/eco_4_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_4_gds.log; exit 1; }
	@grep "^gds merge:" $(ECO_LOGS)/eco_4_gds.log

$(ECO_FINAL_DIR)/$(DESIGN).png: $(ECO_FINAL_DIR)/$(DESIGN).def
	IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) \
	    $(RUN_PICTURE) flow/image.tcl > $(ECO_LOGS)/eco_4_image.log 2>&1
	@test -s $@

# ----------------------------------------------------------------------
# Checks on the ECO layout
# ----------------------------------------------------------------------

ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)"

# The bench on the patched copy: the twelve runs of the release, three of
# which (eco/bench_runs.txt) go on with the refresh parts of release 1.1
ECO_BENCH_RUNS = $(TB_RUNS)
eco-bench: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/tb.mk bench TB_BUILD=$(abspath $(ECO_DIR))/tb \
	    TB_RUNS="$(ECO_BENCH_RUNS)"

# The first run with refresh parts, on the release RTL with the 1.1 bench:
# it must fail, and on its own checks, not on the build
ECO_FIRST_RUN = $(firstword $(shell cat eco/bench_runs.txt))
ECO_RELEASE_BENCH = $(ECO_DIR)/release_rtl
eco-bench-release: $(ECO_SRC)/.patched
	@rm -rf $(ECO_RELEASE_BENCH)
	@mkdir -p $(ECO_RELEASE_BENCH)
	cp -r rtl tools $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_RELEASE_BENCH)/
	-$(MAKE) --no-print-directory -C $(ECO_RELEASE_BENCH) -f tb/tb.mk bench TB_BUILD=$(abspath $(ECO_RELEASE_BENCH))/build \
	    TB_RUNS="$(ECO_FIRST_RUN)"
	@test -s $(ECO_RELEASE_BENCH)/build/$(ECO_FIRST_RUN).log || { echo "FAIL $(ECO_FIRST_RUN) did not run"; exit 1; }
	@grep -m 3 "BENCH FAIL cycle" $(ECO_RELEASE_BENCH)/build/$(ECO_FIRST_RUN).log || true
	@grep -q "^BENCH FAIL $(ECO_FIRST_RUN):" $(ECO_RELEASE_BENCH)/build/$(ECO_FIRST_RUN).log \
	    || { echo "FAIL $(ECO_FIRST_RUN) did not fail on the release RTL"; exit 1; }
	@echo "ok   $(ECO_FIRST_RUN) fails on the release RTL"

# Clock and lane figures of the ECO layout, each within 2 ps of release 1.0
ECO_FIGURES_DIR = $(ECO_DIR)/figures
eco-figures: $(ECO_DB)
	$(MAKE) --no-print-directory figures FIGURES_DB=$(abspath $(ECO_START_DB)) FIGURES_DIR=$(BUILD_DIR)/figures_start
	$(MAKE) --no-print-directory figures FIGURES_DB=$(abspath $(ECO_DB)) FIGURES_DIR=$(ECO_FIGURES_DIR)
	@status=0; \
	for corner in slow fast; do \
	    echo "== $$corner against release 1.0"; \
	    python3 scripts/figures/compare.py $(BUILD_DIR)/figures_start/figures_$$corner.rpt \
	        $(ECO_FIGURES_DIR)/figures_$$corner.rpt > $(ECO_FIGURES_DIR)/compare_$$corner.txt || status=1; \
	    grep -v " pass$$" $(ECO_FIGURES_DIR)/compare_$$corner.txt; \
	done; \
	exit $$status

# A report with one lane figure moved by 3 ps must fail the comparison
eco-figures-selftest:
	@test -s $(ECO_FIGURES_DIR)/figures_slow.rpt || { echo "missing $(ECO_FIGURES_DIR)/figures_slow.rpt"; exit 1; }
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    print(re.sub(r'^(b_wd1( +\S+){5} +)(\S+)', lambda m: m.group(1) + format(float(m.group(3)) + 3, '.1f'), text, flags=re.M), end='')" \
	    $(ECO_FIGURES_DIR)/figures_slow.rpt > $(ECO_FIGURES_DIR)/figures_slow_bad.rpt
	@if python3 scripts/figures/compare.py $(ECO_FIGURES_DIR)/figures_slow.rpt $(ECO_FIGURES_DIR)/figures_slow_bad.rpt \
	    > $(ECO_FIGURES_DIR)/compare_bad.txt; then echo "FAIL a lane moved by 3 ps passed"; exit 1; fi
	@grep -q "^tx b_wd1 .* hold .*MISS" $(ECO_FIGURES_DIR)/compare_bad.txt \
	    || { echo "FAIL no miss on the moved lane figure"; exit 1; }
	@echo "ok   a lane hold slack moved by 3 ps fails the comparison"

eco-lanes: $(ECO_DB)
	$(MAKE) --no-print-directory lanes LANES_DB=$(abspath $(ECO_DB)) LANES_DIR=$(ECO_DIR)/lanes \
	    LANES_DOC=$(ECO_DIR)/lanes/lanes.rst LANES_SOURCE="$(LANES_SOURCE)"

# The floorplan check is written for the placed database; on a routed one,
# fill left out, it also counts tree and repair cells in the macro halos,
# and the top macros, which the tree step moved 18 nm onto the track grid.
# The ECO layout must give no miss that the routed release layout does not.
ECO_FLOORPLAN_DIR = $(ECO_DIR)/floorplan
define eco_floorplan_misses
	@python3 flow/def_without_fill.py $(1) $(2).def
	$(3) CHECK_DEF=$(abspath $(2).def) SYNC_LIST=$(abspath $(SYNTH_DIR)/sync_instances.txt) \
	    $(RUN_CHECK) scripts/check_floorplan.tcl > $(2).log 2>&1 || true
	@grep -q "^check_floorplan:" $(2).log || { echo "the floorplan check did not finish on $(1)"; tail -5 $(2).log; exit 1; }
	@grep "^MISS" $(2).log | sort > $(2).txt || true
endef

eco-check-floorplan: $(ECO_FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(ECO_FLOORPLAN_DIR)
	$(call eco_floorplan_misses,$(ECO_START_DEF),$(ECO_FLOORPLAN_DIR)/release)
	$(call eco_floorplan_misses,$<,$(ECO_FLOORPLAN_DIR)/eco)
	@echo "release 1.0 routed layout: $$(wc -l < $(ECO_FLOORPLAN_DIR)/release.txt) misses of a placement check"
	@if comm -13 $(ECO_FLOORPLAN_DIR)/release.txt $(ECO_FLOORPLAN_DIR)/eco.txt | grep .; then \
	    echo "FAIL the ECO layout gives the misses above, which release 1.0 does not"; exit 1; fi
	@echo "ok   the ECO layout gives no floorplan miss beyond release 1.0's"

# One new cell moved into the halo of a macro must give a new miss
eco-check-floorplan-selftest: $(ECO_FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(ECO_FLOORPLAN_DIR)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    print(re.sub(r'(- eco_cell_0 \S+ \+ PLACED \( )\d+ \d+( \))', r'\g<1>39090 170000\2', text, count=1), end='')" \
	    $< > $(ECO_FLOORPLAN_DIR)/bad_layout.def
	@! cmp -s $< $(ECO_FLOORPLAN_DIR)/bad_layout.def || { echo "self-test: eco_cell_0 not found in $<"; exit 1; }
	@test -s $(ECO_FLOORPLAN_DIR)/release.txt || { echo "run eco-check-floorplan first"; exit 1; }
	$(call eco_floorplan_misses,$(ECO_FLOORPLAN_DIR)/bad_layout.def,$(ECO_FLOORPLAN_DIR)/bad)
	@comm -13 $(ECO_FLOORPLAN_DIR)/release.txt $(ECO_FLOORPLAN_DIR)/bad.txt | grep -q "^MISS halo" \
	    || { echo "FAIL a new cell in a macro halo gave no new miss"; exit 1; }
	@echo "ok   a new cell moved into a macro halo gives a new miss"

eco-scan-sim: $(ECO_FINAL_DIR)/$(DESIGN).def
	$(MAKE) --no-print-directory scan-sim SCAN_DEF=$< SCAN_DIR=$(ECO_DIR)/scan_sim

eco-reset-x: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory reset-x RESET_X_RTL="$(ECO_SRC)/rtl/dmc_pkg.sv $(filter-out $(ECO_SRC)/rtl/dmc_pkg.sv,$(ECO_RTL))" \
	    RESET_X_BUILD=$(ECO_DIR)/reset_x

eco-views: $(ECO_DB)
	$(ECO_MAKE) views VIEWS_DB=$(abspath $(ECO_DB))

eco-views-sdc-check: $(ECO_DB)
	$(ECO_MAKE) views-sdc-check VIEWS_DB=$(abspath $(ECO_DB))

# In two steps: the patched RTL against the ECO's synthesized netlist, then
# that netlist against the layout's. A single run of the RTL against the
# layout ended without an answer (no register pairing), since most of the
# layout comes from release 1.0's synthesis, not from the stages of this one.
eco-equiv: $(ECO_DB)
	$(ECO_MAKE) equiv-two-step EQUIV_DB=$(abspath $(ECO_DB))

eco-equiv-selftest: $(ECO_DB)
	$(ECO_MAKE) equiv-two-step-selftest EQUIV_DB=$(abspath $(ECO_DB))

# ----------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------

# Release 1.0's database and the ECO to GDS, the project's checks on the
# ECO layout, then the sign-off command on the ECO configuration
ECO_SIGNOFF_CHECKS = eco-bench-release bench-lane-selftest eco-figures eco-figures-selftest eco-lanes eco-check-floorplan \
                     eco-check-floorplan-selftest eco-scan-sim \
                     eco-reset-x eco-views eco-views-sdc-check eco-equiv eco-equiv-selftest

signoff-1.1: eco-final
	@failed=""; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "=== sign-off"; \
	signoff run signoff/$(ECO_NAME).toml -j 4 $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

else

# The release flow's layout stages never run in the ECO folder
$(BUILD_DIR)/floorplan.key $(BUILD_DIR)/place.key $(BUILD_DIR)/cts.key $(BUILD_DIR)/grt.key \
$(BUILD_DIR)/route.key $(BUILD_DIR)/eco.key $(BUILD_DIR)/final.key: FORCE
	@echo "the release flow does not run in $(BUILD_DIR)"; exit 1

endif
