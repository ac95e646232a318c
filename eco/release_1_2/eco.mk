# ----------------------------------------------------------------------
# eco.mk    Release 1.2: lane drain ECO on release 1.1
# ----------------------------------------------------------------------

ECO12_NAME        = dmc_1_2
ECO12_DIR         = build/$(ECO12_NAME)
ECO12_SRC         = $(ECO12_DIR)/src
ECO12_RTL         = $(addprefix $(ECO12_SRC)/,$(RTL_FILES))
ECO12_REPORTS     = $(ECO12_DIR)/reports
ECO12_LOGS        = $(ECO12_DIR)/logs
ECO12_PATCHES     = eco/release_1_2

# Start: release 1.1's routed database and its final DEF and netlist
ECO12_START_DB    = $(ECO_DB)
ECO12_START_DEF   = $(ECO_FINAL_DIR)/$(DESIGN).def
ECO12_START_V     = $(ECO_FINAL_DIR)/$(DESIGN).v
ECO12_START_REGS  = $(ECO_DIR)/synth/registers.tsv
ECO12_DB          = $(ECO12_DIR)/eco_6_routed.odb
ECO12_FINAL_DIR   = $(ECO12_DIR)/final

# New cells and nets take a prefix of their own beside release 1.1's. The
# drain registers hang on their sibling's leaf, every plain flop becomes a
# scan flop, and new cells stay out of the 20 um lane band.
ECO12_ENV         = RESULTS_DIR=$(abspath $(ECO12_DIR)) REPORTS_DIR=$(abspath $(ECO12_REPORTS)) \
                    ECO_PREFIX=eco12_ ECO_NEW_LEAF=sibling ECO_KEEP_OUT_BAND=20.0 \
                    ECO_SCAN_SYNC=$(abspath $(ECO12_DIR)/synth/sync_instances.txt) \
                    ECO_SCAN_CHAINS=$(abspath $(REPORTS_DIR)/scan_chains.rpt)
ECO12_BAND_ALLOW  = "u_tx_*.run_q*/D"

ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO12_DIR)))
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_DIR)))

.PHONY: eco12-src eco12-synth eco12-insert eco12-route eco12-final eco12-band eco12-band-selftest eco12-shift-links \
        eco12-shift-links-selftest eco12-bench eco12-bench-release \
        eco12-figures eco12-figures-selftest eco12-lanes eco12-check-floorplan eco12-check-floorplan-selftest \
        eco12-scan-sim eco12-reset-x eco12-views eco12-views-sdc-check eco12-equiv eco12-equiv-selftest signoff-1.2

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# Release 1.1's patches first, then these
ECO12_SRC_INPUTS = $(ECO_SRC_INPUTS) $(ECO12_PATCHES)/rtl.patch $(ECO12_PATCHES)/bench.patch

$(ECO12_DIR)/src.key: FORCE
	$(call content_key,$(ECO12_SRC_INPUTS))

eco12-src: $(ECO12_SRC)/.patched
$(ECO12_SRC)/.patched: $(ECO12_DIR)/src.key
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r rtl tb model tools $(ECO12_SRC)/
	patch -p1 -s -d $(ECO12_SRC) < eco/rtl.patch
	patch -p1 -s -d $(ECO12_SRC) < eco/bench.patch
	patch -p1 -s -d $(ECO12_SRC) < $(ECO12_PATCHES)/rtl.patch
	patch -p1 -s -d $(ECO12_SRC) < $(ECO12_PATCHES)/bench.patch
	@touch $@

eco12-synth: $(ECO12_SRC)/.patched
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO12_DIR) RTL_FILES="$(ECO12_RTL)"

# ----------------------------------------------------------------------
# Cones, scan swap and stitch
# ----------------------------------------------------------------------

ECO12_INSERT_INPUTS = $(ECO12_DIR)/synth/$(DESIGN).v $(ECO12_DIR)/synth/registers.tsv $(ECO12_PATCHES)/registers.txt \
                      $(ECO12_START_DB) $(ECO12_START_V) $(ECO12_START_REGS) $(LAYOUT_COMMON) \
                      flow/eco_cones.py flow/eco_insert.tcl flow/eco_halos.tcl flow/eco_scan.tcl $(REPORTS_DIR)/scan_chains.rpt

$(ECO12_DIR)/insert.key: eco12-synth eco-final FORCE
	@mkdir -p $(ECO12_DIR)
	$(call content_key,$(ECO12_INSERT_INPUTS))

eco12-insert: $(ECO12_DIR)/eco_1_placed.odb
$(ECO12_DIR)/eco_1_placed.odb: $(ECO12_DIR)/insert.key
	@mkdir -p $(ECO12_LOGS) $(ECO12_REPORTS)
	python3 flow/eco_cones.py --netlist $(ECO12_DIR)/synth/$(DESIGN).v --register-record $(ECO12_DIR)/synth/registers.tsv \
	    --registers $(ECO12_PATCHES)/registers.txt --start-netlist $(ECO12_START_V) --start-register-record $(ECO12_START_REGS) \
	    --lef $(ECO_LEFS) --tcl $(ECO12_DIR)/eco_cones.tcl --report $(ECO12_REPORTS)/eco_cones.rpt
	$(ECO12_ENV) START_DB=$(abspath $(ECO12_START_DB)) SDC_FILE=$(abspath $(SDC_FILE)) ECO_CONES=$(abspath $(ECO12_DIR)/eco_cones.tcl) \
	    $(RUN_LAYOUT) flow/eco_insert.tcl > $(ECO12_LOGS)/eco_1_insert.log 2>&1 || { tail -20 $(ECO12_LOGS)/eco_1_insert.log; exit 1; }
	@grep "^eco insert:" $(ECO12_LOGS)/eco_1_insert.log
	@cat $(ECO12_REPORTS)/eco_scan.rpt
	@python3 flow/eco_except.py --report $(ECO12_REPORTS)/eco_insert.rpt --config signoff/$(ECO12_NAME).toml \
	    || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------
# Route of the changed nets, with clock and lane nets held
# ----------------------------------------------------------------------

# As release 1.1's round, with the tracks beside the transmit lane wires
# blocked as well as those beside the clock wires
define eco12_route_round
	python3 flow/def_hold_nets.py --tech-lef $(ECO_TECH_LEF) --free $(2) --held-out $(ECO12_DIR)/$(3)_held_nets.txt \
	    --clock-clearance M4,M5,M6,M7 --lane-clearance M2,M3,M4,M5,M6,M7 \
	    $(1) $(ECO12_DIR)/$(3)_held.def > $(ECO12_LOGS)/$(3)_hold.log 2>&1 || { tail -20 $(ECO12_LOGS)/$(3)_hold.log; exit 1; }
	@cat $(ECO12_LOGS)/$(3)_hold.log
	ECO_HELD_DEF=$(abspath $(ECO12_DIR)/$(3)_held.def) ECO_ROUTED_DEF=$(abspath $(ECO12_DIR)/$(3)_router.def) \
	    ECO_DRC_REPORT=$(abspath $(ECO12_REPORTS)/$(3)_route_drc.rpt) \
	    ECO_CONGESTION_REPORT=$(abspath $(ECO12_REPORTS)/$(3)_congestion.rpt) \
	    $(RUN_LAYOUT) flow/eco_route.tcl > $(ECO12_LOGS)/$(3)_route.log 2>&1 || { tail -20 $(ECO12_LOGS)/$(3)_route.log; exit 1; }
	$(call router_clean,$(ECO12_REPORTS)/$(3)_route_drc.rpt)
	python3 flow/def_splice.py --tech-lef $(ECO_TECH_LEF) --held $(ECO12_DIR)/$(3)_held_nets.txt \
	    --rerouted $(ECO12_REPORTS)/$(3)_rerouted_nets.txt $(1) $(ECO12_DIR)/$(3)_router.def $(ECO12_DIR)/$(3)_routed.def \
	    > $(ECO12_LOGS)/$(3)_splice.log 2>&1 || { tail -20 $(ECO12_LOGS)/$(3)_splice.log; exit 1; }
	@cat $(ECO12_LOGS)/$(3)_splice.log
	ECO_DEF=$(abspath $(ECO12_DIR)/$(3)_routed.def) ECO_DB=$(abspath $(ECO12_DIR)/$(3)_routed.odb) \
	    $(RUN_LAYOUT) flow/eco_load.tcl > $(ECO12_LOGS)/$(3)_load.log 2>&1 || { tail -20 $(ECO12_LOGS)/$(3)_load.log; exit 1; }
	RESULTS_DIR=$(abspath $(ECO12_DIR)) REPORTS_DIR=$(abspath $(ECO12_REPORTS)) \
	    START_DB=$(abspath $(ECO12_DIR)/$(3)_routed.odb) SDC_FILE=$(abspath $(SDC_FILE)) ECO_STAGE=$(3) \
	    $(RUN_LAYOUT) flow/eco_report.tcl > $(ECO12_LOGS)/$(3)_report.log 2>&1 || { tail -20 $(ECO12_LOGS)/$(3)_report.log; exit 1; }
	@sed -n '/^lane/q;p' $(ECO12_REPORTS)/$(3)_summary.rpt | grep -v " 0$$" || true
endef

$(ECO12_DIR)/eco_2_routed.odb: $(ECO12_DIR)/eco_1_placed.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco12_route_round,$(ECO12_DIR)/eco_1_placed.def,$(ECO12_DIR)/eco_1_touched_nets.txt,eco_2)

$(ECO12_DIR)/eco_3_repaired.odb: $(ECO12_DIR)/eco_2_routed.odb flow/eco_repair.tcl flow/eco_halos.tcl
	$(ECO12_ENV) ECO_LOCK_REPAIR=1 START_DB=$(abspath $<) SDC_FILE=$(abspath $(SDC_FILE)) ECO_INSERT_REPORT=$(abspath $(ECO12_REPORTS)/eco_insert.rpt) \
	    $(RUN_LAYOUT) flow/eco_repair.tcl > $(ECO12_LOGS)/eco_3_repair.log 2>&1 || { tail -20 $(ECO12_LOGS)/eco_3_repair.log; exit 1; }
	@grep "^eco repair:" $(ECO12_LOGS)/eco_3_repair.log

$(ECO12_DIR)/eco_4_routed.odb: $(ECO12_DIR)/eco_3_repaired.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco12_route_round,$(ECO12_DIR)/eco_3_repaired.def,$(ECO12_DIR)/eco_3_touched_nets.txt,eco_4)

# The second round's routes left register setup at -4.7 ps at SS on two
# delay-line slots, so the repair runs once more on its extracted wires
$(ECO12_DIR)/eco_5_repaired.odb: $(ECO12_DIR)/eco_4_routed.odb flow/eco_repair.tcl flow/eco_halos.tcl
	$(ECO12_ENV) ECO_LOCK_REPAIR=1 ECO_REPAIR_STAGE=eco_5 START_DB=$(abspath $<) SDC_FILE=$(abspath $(SDC_FILE)) \
	    ECO_INSERT_REPORT=$(abspath $(ECO12_REPORTS)/eco_repair.rpt) \
	    $(RUN_LAYOUT) flow/eco_repair.tcl > $(ECO12_LOGS)/eco_5_repair.log 2>&1 || { tail -20 $(ECO12_LOGS)/eco_5_repair.log; exit 1; }
	@grep "^eco repair:" $(ECO12_LOGS)/eco_5_repair.log

eco12-route: $(ECO12_DB)
$(ECO12_DB): $(ECO12_DIR)/eco_5_repaired.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco12_route_round,$(ECO12_DIR)/eco_5_repaired.def,$(ECO12_DIR)/eco_5_touched_nets.txt,eco_6)

# ----------------------------------------------------------------------
# Final DEF, netlist, GDS and picture
# ----------------------------------------------------------------------

eco12-final: $(ECO12_FINAL_DIR)/$(DESIGN).gds $(ECO12_FINAL_DIR)/$(DESIGN).png
$(ECO12_FINAL_DIR)/$(DESIGN).def: $(ECO12_DB) flow/final.tcl
	START_DB=$(abspath $<) FINAL_DIR=$(abspath $(ECO12_FINAL_DIR)) \
	    $(RUN_LAYOUT) flow/final.tcl > $(ECO12_LOGS)/eco_6_final.log 2>&1 || { tail -20 $(ECO12_LOGS)/eco_6_final.log; exit 1; }

$(ECO12_FINAL_DIR)/$(DESIGN).gds: $(ECO12_FINAL_DIR)/$(DESIGN).def
	$(RUN_STREAM) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(abspath $<) -rd top=$(DESIGN) \
	    -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" -rd allow_empty="$(MACRO_MASTERS)" \
	    -rd out_file=$(abspath $@) \
	    -r flow/gds_merge.py > $(ECO12_LOGS)/eco_4_gds.log 2>&1 || { tail -20 $(ECO12_LOGS)/eco_4_gds.log; exit 1; }
	@grep "^gds merge:" $(ECO12_LOGS)/eco_4_gds.log

$(ECO12_FINAL_DIR)/$(DESIGN).png: $(ECO12_FINAL_DIR)/$(DESIGN).def
	IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) \
	    $(RUN_PICTURE) flow/image.tcl > $(ECO12_LOGS)/eco_4_image.log 2>&1
	@test -s $@

# New wiring in the lane band: only the last link into each enable flop
eco12-band: $(ECO12_FINAL_DIR)/$(DESIGN).def
	python3 flow/def_band_wires.py --tech-lef $(ECO_TECH_LEF) --band 20.0 --allow $(ECO12_BAND_ALLOW) \
	    --report $(ECO12_REPORTS)/band_wires.rpt $(ECO12_START_DEF) $<

# A new wire of another net in the band must fail the check
eco12-band-selftest: $(ECO12_FINAL_DIR)/$(DESIGN).def
	@if python3 flow/def_band_wires.py --tech-lef $(ECO_TECH_LEF) --band 20.0 \
	    --report $(ECO12_REPORTS)/band_wires_bad.rpt $(ECO12_START_DEF) $< > $(ECO12_REPORTS)/band_wires_bad.txt; then \
	    echo "FAIL the enable flops' links passed with no pin allowed"; exit 1; fi
	@grep -q "^MISS new wiring of .* in the lane band" $(ECO12_REPORTS)/band_wires_bad.txt \
	    || { echo "FAIL no miss on the enable flops' links"; exit 1; }
	@echo "ok   the enable flops' last links fail the band check when not allowed"

# Shift-mode hold on every new scan link, on extracted wires
ECO12_SHIFT_ENV = RESULTS_DIR=$(abspath $(ECO12_DIR)) REPORTS_DIR=$(abspath $(ECO12_REPORTS)) START_DB=$(abspath $(ECO12_DB)) \
                  ECO_INSERT_REPORT=$(abspath $(ECO12_REPORTS)/eco_insert.rpt) ECO_SCAN_REPORT=$(abspath $(ECO12_REPORTS)/eco_scan.rpt)
eco12-shift-links: $(ECO12_DB)
	$(ECO12_SHIFT_ENV) SDC_FILE=$(abspath $(SHIFT_SDC_FILE)) ECO_SHIFT_OUT=$(abspath $(ECO12_REPORTS)/shift_links.rpt) \
	    $(RUN_LAYOUT) flow/eco_shift_report.tcl > $(ECO12_LOGS)/shift_links.log 2>&1 || { tail -5 $(ECO12_LOGS)/shift_links.log; exit 1; }
	@grep "^eco shift:" $(ECO12_LOGS)/shift_links.log

# With 300 ps of hold uncertainty every link must miss
eco12-shift-links-selftest: $(ECO12_DB)
	@mkdir -p $(ECO12_DIR)/shift_bad
	@cp $(dir $(SHIFT_SDC_FILE))*.sdc $(ECO12_DIR)/shift_bad/
	@echo "set_clock_uncertainty -hold 300 [all_clocks]" >> $(ECO12_DIR)/shift_bad/shift.sdc
	@if $(ECO12_SHIFT_ENV) SDC_FILE=$(abspath $(ECO12_DIR)/shift_bad/shift.sdc) \
	    ECO_SHIFT_OUT=$(abspath $(ECO12_DIR)/shift_bad/shift_links.rpt) \
	    $(RUN_LAYOUT) flow/eco_shift_report.tcl > $(ECO12_DIR)/shift_bad/shift_links.log 2>&1; then \
	    echo "FAIL the links passed with 300 ps of hold uncertainty"; exit 1; fi
	@grep "^eco shift:" $(ECO12_DIR)/shift_bad/shift_links.log \
	    || { echo "FAIL the report did not finish"; tail -5 $(ECO12_DIR)/shift_bad/shift_links.log; exit 1; }
	@echo "ok   the links fail with 300 ps of hold uncertainty"

# ----------------------------------------------------------------------
# Checks on the ECO layout
# ----------------------------------------------------------------------

ECO12_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO12_DIR) RTL_FILES="$(ECO12_RTL)"

eco12-bench: $(ECO12_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO12_SRC) -f tb/tb.mk bench TB_BUILD=$(abspath $(ECO12_DIR))/tb \
	    TB_RUNS="$(TB_RUNS)"

# The first run with drain parts, on release 1.1's RTL with the 1.2 bench:
# it must fail, and on its own checks, not on the build
ECO12_FIRST_RUN = $(firstword $(shell cat $(ECO12_PATCHES)/bench_runs.txt 2>/dev/null))
ECO12_RELEASE_BENCH = $(ECO12_DIR)/release_rtl
eco12-bench-release: $(ECO12_SRC)/.patched $(ECO_SRC)/.patched
	@rm -rf $(ECO12_RELEASE_BENCH)
	@mkdir -p $(ECO12_RELEASE_BENCH)
	cp -r $(ECO_SRC)/rtl tools $(ECO12_SRC)/tb $(ECO12_SRC)/model $(ECO12_RELEASE_BENCH)/
	-$(MAKE) --no-print-directory -C $(ECO12_RELEASE_BENCH) -f tb/tb.mk bench TB_BUILD=$(abspath $(ECO12_RELEASE_BENCH))/build \
	    TB_RUNS="$(ECO12_FIRST_RUN)"
	@test -s $(ECO12_RELEASE_BENCH)/build/$(ECO12_FIRST_RUN).log || { echo "FAIL $(ECO12_FIRST_RUN) did not run"; exit 1; }
	@grep -m 3 "BENCH FAIL cycle" $(ECO12_RELEASE_BENCH)/build/$(ECO12_FIRST_RUN).log || true
	@grep -q "^BENCH FAIL $(ECO12_FIRST_RUN):" $(ECO12_RELEASE_BENCH)/build/$(ECO12_FIRST_RUN).log \
	    || { echo "FAIL $(ECO12_FIRST_RUN) did not fail on the release 1.1 RTL"; exit 1; }
	@echo "ok   $(ECO12_FIRST_RUN) fails on the release 1.1 RTL"

# Clock and lane figures, each within 2 ps of release 1.1
ECO12_FIGURES_DIR = $(ECO12_DIR)/figures
eco12-figures: $(ECO12_DB)
	$(MAKE) --no-print-directory figures FIGURES_DB=$(abspath $(ECO12_START_DB)) FIGURES_DIR=$(ECO_DIR)/figures_start_1_2
	$(MAKE) --no-print-directory figures FIGURES_DB=$(abspath $(ECO12_DB)) FIGURES_DIR=$(ECO12_FIGURES_DIR)
	@status=0; \
	for corner in slow fast; do \
	    echo "== $$corner against release 1.1"; \
	    python3 scripts/figures/compare.py $(ECO_DIR)/figures_start_1_2/figures_$$corner.rpt \
	        $(ECO12_FIGURES_DIR)/figures_$$corner.rpt > $(ECO12_FIGURES_DIR)/compare_$$corner.txt || status=1; \
	    grep -v " pass$$" $(ECO12_FIGURES_DIR)/compare_$$corner.txt; \
	done; \
	exit $$status

eco12-figures-selftest:
	$(MAKE) --no-print-directory eco-figures-selftest ECO_FIGURES_DIR=$(ECO12_FIGURES_DIR)

eco12-lanes: $(ECO12_DB)
	$(MAKE) --no-print-directory lanes LANES_DB=$(abspath $(ECO12_DB)) LANES_DIR=$(ECO12_DIR)/lanes \
	    LANES_DOC=$(ECO12_DIR)/lanes/lanes.rst LANES_SOURCE="$(LANES_SOURCE)"

# No floorplan miss beyond those of the routed release 1.1 layout
ECO12_FLOORPLAN_DIR = $(ECO12_DIR)/floorplan
eco12-check-floorplan: $(ECO12_FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(ECO12_FLOORPLAN_DIR)
	$(call eco_floorplan_misses,$(ECO12_START_DEF),$(ECO12_FLOORPLAN_DIR)/release)
	$(call eco_floorplan_misses,$<,$(ECO12_FLOORPLAN_DIR)/eco,SCAN_SPREAD=22)
	@echo "release 1.1 routed layout: $$(wc -l < $(ECO12_FLOORPLAN_DIR)/release.txt) misses of a placement check"
	@if comm -13 $(ECO12_FLOORPLAN_DIR)/release.txt $(ECO12_FLOORPLAN_DIR)/eco.txt | grep .; then \
	    echo "FAIL the ECO layout gives the misses above, which release 1.1 does not"; exit 1; fi
	@echo "ok   the ECO layout gives no floorplan miss beyond release 1.1's"

eco12-check-floorplan-selftest: $(ECO12_FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(ECO12_FLOORPLAN_DIR)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    print(re.sub(r'(- eco12_cell_0 \S+ \+ PLACED \( )\d+ \d+( \))', r'\g<1>39090 170000\2', text, count=1), end='')" \
	    $< > $(ECO12_FLOORPLAN_DIR)/bad_layout.def
	@! cmp -s $< $(ECO12_FLOORPLAN_DIR)/bad_layout.def || { echo "self-test: eco12_cell_0 not found in $<"; exit 1; }
	@test -s $(ECO12_FLOORPLAN_DIR)/release.txt || { echo "run eco12-check-floorplan first"; exit 1; }
	$(call eco_floorplan_misses,$(ECO12_FLOORPLAN_DIR)/bad_layout.def,$(ECO12_FLOORPLAN_DIR)/bad,SCAN_SPREAD=22)
	@comm -13 $(ECO12_FLOORPLAN_DIR)/release.txt $(ECO12_FLOORPLAN_DIR)/bad.txt | grep -q "^MISS halo" \
	    || { echo "FAIL a new cell in a macro halo gave no new miss"; exit 1; }
	@echo "ok   a new cell moved into a macro halo gives a new miss"
	$(call eco_floorplan_misses,$<,$(ECO12_FLOORPLAN_DIR)/narrow,SCAN_SPREAD=21)
	@grep -q "^MISS scan_balance" $(ECO12_FLOORPLAN_DIR)/narrow.txt \
	    || { echo "FAIL a chain spread of 22 passed a bound of 21"; exit 1; }
	@echo "ok   the chain spread of 22 fails a bound of 21"

eco12-scan-sim: $(ECO12_FINAL_DIR)/$(DESIGN).def
	$(MAKE) --no-print-directory scan-sim SCAN_DEF=$< SCAN_DIR=$(ECO12_DIR)/scan_sim SCAN_REPORT=$(ECO12_REPORTS)/scan_chains.rpt

eco12-reset-x: $(ECO12_SRC)/.patched
	$(MAKE) --no-print-directory reset-x RESET_X_RTL="$(ECO12_SRC)/rtl/dmc_pkg.sv $(filter-out $(ECO12_SRC)/rtl/dmc_pkg.sv,$(ECO12_RTL))" \
	    RESET_X_BUILD=$(ECO12_DIR)/reset_x

eco12-views: $(ECO12_DB)
	$(ECO12_MAKE) views VIEWS_DB=$(abspath $(ECO12_DB))

eco12-views-sdc-check: $(ECO12_DB)
	$(ECO12_MAKE) views-sdc-check VIEWS_DB=$(abspath $(ECO12_DB))

eco12-equiv: $(ECO12_DB)
	$(ECO12_MAKE) equiv-two-step EQUIV_DB=$(abspath $(ECO12_DB))

eco12-equiv-selftest: $(ECO12_DB)
	$(ECO12_MAKE) equiv-two-step-selftest EQUIV_DB=$(abspath $(ECO12_DB))

# ----------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------

# Releases 1.0 and 1.1 and this ECO to GDS, the project's checks on the
# ECO layout, then the sign-off command on the 1.2 configuration
ECO12_SIGNOFF_CHECKS = eco12-bench-release bench-lane-selftest eco12-band eco12-band-selftest eco12-shift-links \
                       eco12-shift-links-selftest eco12-figures eco12-figures-selftest eco12-lanes \
                       eco12-check-floorplan eco12-check-floorplan-selftest eco12-scan-sim eco12-reset-x eco12-views \
                       eco12-views-sdc-check eco12-equiv eco12-equiv-selftest

signoff-1.2: eco12-final
	@failed=""; \
	for check in $(ECO12_SIGNOFF_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "=== sign-off"; \
	signoff run signoff/$(ECO12_NAME).toml -j 4 $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

endif
else

# The release flow's layout stages never run in the ECO folder
$(BUILD_DIR)/floorplan.key $(BUILD_DIR)/place.key $(BUILD_DIR)/cts.key $(BUILD_DIR)/grt.key \
$(BUILD_DIR)/route.key $(BUILD_DIR)/eco.key $(BUILD_DIR)/final.key: FORCE
	@echo "the release flow does not run in $(BUILD_DIR)"; exit 1

endif
