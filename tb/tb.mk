# ----------------------------------------------------------------------
# tb.mk    Testbench build and run targets
# ----------------------------------------------------------------------

TB_BUILD   := build/tb
TB_TOP     := dmc_tb
TB_PERIOD  := 0.833
TB_RUNS    := workload crit_latency order ids writes bank turnaround \
              reset_core reset_rx reset_all template errors

TB_RTL     := rtl/dmc_pkg.sv $(filter-out rtl/dmc_pkg.sv,$(wildcard rtl/*.sv))
TB_SOURCES := model/dmc_ref_pkg.sv tb/dmc_dram_model.sv tb/dmc_tb.sv
TB_MODELS  := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/fakeram7_64x256.sv \
              $(TB_BUILD)/cells.sv
TB_FILES   := $(TB_RTL) $(TB_MODELS) $(TB_SOURCES)

# ----------------------------------------------------------------------
# Models made for bench runs only
# ----------------------------------------------------------------------

# Kit cells of the clock wrappers, for bench runs only
$(TB_BUILD)/cells.sv:
	mkdir -p $(TB_BUILD)
	printf '%s\n' \
	  'module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	  '    logic enable_latch;' \
	  '    always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '    assign GCLK = CLK & enable_latch;' \
	  'endmodule' \
	  'module INVx2_ASAP7_75t_L (output Y, input A);' \
	  '    assign Y = ~A;' \
	  'endmodule' \
	  'module AO22x2_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);' \
	  '    assign Y = (A1 & A2) | (B1 & B2);' \
	  'endmodule' > $@

# ----------------------------------------------------------------------
# Verilator runs
# ----------------------------------------------------------------------

TB_VL_DIR := $(TB_BUILD)/verilator
TB_VL_BIN := $(TB_VL_DIR)/V$(TB_TOP)

$(TB_VL_BIN): $(TB_FILES)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module $(TB_TOP) -Mdir $(TB_VL_DIR) $(TB_FILES) > $(TB_BUILD)/verilator_build.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/verilator_build.log; exit 1)

.PHONY: bench bench-sim bench-build
bench-build: $(TB_VL_BIN)

bench: $(TB_VL_BIN)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  $(TB_VL_BIN) +test=$$run +period_ns=$(TB_PERIOD) > $(TB_BUILD)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(TB_BUILD)/$$run.log | tail -1); \
	  printf '%-14s %s\n' $$run "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Four-state runs with the simulator
include tools/bench.mk
bench-sim: bench-sim-runs
