# ----------------------------------------------------------------------
# tb.mk    Testbench build and run targets
# ----------------------------------------------------------------------

TB_BUILD   := build/tb
TB_TOP     := dmc_tb
TB_PERIOD  := 0.833
TB_JOBS    ?= 4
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

TB_VL_DIR   := $(TB_BUILD)/verilator
TB_VL_BIN   := $(TB_VL_DIR)/V$(TB_TOP)
TB_VL_FLAGS := --cc --exe --main --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
               --top-module $(TB_TOP)

# Testbench build: folder $(1), files $(2), extra options $(3), with the log
# beside the folder. The main process of the testbench becomes one function of
# some 300,000 lines, which the compiler takes over two hours and more than
# 12 GB to optimise. The largest file, which holds it, is therefore compiled
# without optimisation and with the header of the slow files (3 minutes).
define tb_verilate
mkdir -p $(1)
{ verilator $(TB_VL_FLAGS) $(3) -Mdir $(1) $(2) && \
  main=$$(ls -S $(1)/*.cpp | head -1) && main=$${main##*/} && \
  $(MAKE) -C $(1) -f V$(TB_TOP).mk -j $(TB_JOBS) V$(TB_TOP) \
    --eval="$${main%.cpp}.o: V$(TB_TOP)__pch.h.slow.gch" \
    --eval="$${main%.cpp}.o: private OPT_FAST = \$$(OPT_SLOW)" \
    --eval="$${main%.cpp}.o: private VK_PCH_I_FAST = \$$(VK_PCH_I_SLOW)"; } \
  > $(dir $(1))verilator_build.log 2>&1 || (tail -40 $(dir $(1))verilator_build.log; exit 1)
endef

$(TB_VL_BIN): $(TB_FILES)
	$(call tb_verilate,$(TB_VL_DIR),$(TB_FILES))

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

# ----------------------------------------------------------------------
# Window of 32 entries
# ----------------------------------------------------------------------

# The runs that hold the window parts again, with the block built at the
# top of its WINDOW_ENTRIES range
# top of its WINDOW_ENTRIES range. The bench overrides no parameter of the
# block, so a copy of the top with 32 as its default is built, and the
# bench's own parameter follows it.
TB_W32_DIR  := $(TB_BUILD)/window32
TB_W32_BIN  := $(TB_W32_DIR)/verilator/V$(TB_TOP)
TB_W32_RTL  := $(TB_W32_DIR)/dmc.sv
TB_W32_RUNS := crit_latency reset_rx

$(TB_W32_RTL): rtl/dmc.sv
	mkdir -p $(TB_W32_DIR)
	sed 's/parameter int WINDOW_ENTRIES = 12$$/parameter int WINDOW_ENTRIES = 32/' $< > $@
	@grep -q 'parameter int WINDOW_ENTRIES = 32$$' $@ \
	  || { echo "window32: WINDOW_ENTRIES default of 12 not found in $<"; rm -f $@; exit 1; }

$(TB_W32_BIN): $(patsubst rtl/dmc.sv,$(TB_W32_RTL),$(TB_FILES))
	$(call tb_verilate,$(TB_W32_DIR)/verilator,$^,-GWINDOW_ENTRIES=32)

.PHONY: bench-window32
bench-window32: $(TB_W32_BIN)
	@failed=0; \
	for run in $(TB_W32_RUNS); do \
	  $(TB_W32_BIN) +test=$$run +period_ns=$(TB_PERIOD) > $(TB_W32_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(TB_W32_DIR)/$$run.log | tail -1); \
	  printf '%-14s %s\n' $$run "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------
# Refresh check self-test
# ----------------------------------------------------------------------

# The bank state is rebuilt without the PRE timer load at REFA. The template
# run must then fail, and only on the PREA spacing after REFA.
TB_MUTANT_DIR := $(TB_BUILD)/refresh_selftest
TB_MUTANT_RTL := $(TB_MUTANT_DIR)/dmc_bank_state.sv
TB_MUTANT_BIN := $(TB_MUTANT_DIR)/verilator/V$(TB_TOP)
TB_MUTANT_LOG := $(TB_MUTANT_DIR)/template.log

$(TB_MUTANT_RTL): rtl/dmc_bank_state.sv
	mkdir -p $(TB_MUTANT_DIR)
	sed '/end else if (refa) begin/{N;/pre_cnt\[b\] <= timing\.trfc;/d;}' $< > $@
	@grep -q 'pre_cnt\[b\] <= timing\.trfc;' $< && ! grep -q 'pre_cnt\[b\] <= timing\.trfc;' $@ \
	  || { echo "refresh self-test: REFA load of the PRE timer not found in $<"; rm -f $@; exit 1; }

$(TB_MUTANT_BIN): $(patsubst rtl/dmc_bank_state.sv,$(TB_MUTANT_RTL),$(TB_FILES))
	$(call tb_verilate,$(TB_MUTANT_DIR)/verilator,$^)

.PHONY: bench-refresh-selftest
bench-refresh-selftest: $(TB_MUTANT_BIN)
	@$(TB_MUTANT_BIN) +test=template +period_ns=$(TB_PERIOD) > $(TB_MUTANT_LOG) 2>&1; \
	grep 'PREA within TIMING_RFC' $(TB_MUTANT_LOG); \
	last=$$(grep -v '^- ' $(TB_MUTANT_LOG) | tail -1); \
	echo "mutant: $$last"; \
	case "$$last" in "BENCH FAIL template:"*) ;; \
	  *) echo "FAIL the template run did not fail without the REFA load of the PRE timer"; exit 1;; esac; \
	grep -q 'BENCH FAIL cycle .*PREA after REFA (RFC)' $(TB_MUTANT_LOG) \
	  || { echo "FAIL no PREA after REFA error in $(TB_MUTANT_LOG)"; exit 1; }; \
	if grep 'BENCH FAIL cycle' $(TB_MUTANT_LOG) | grep -v 'PREA after REFA (RFC)'; then \
	  echo "FAIL errors other than PREA after REFA in $(TB_MUTANT_LOG)"; exit 1; fi; \
	echo "ok   the template run fails on PREA after REFA (RFC) only"

# ----------------------------------------------------------------------
# Lane edge check self-test
# ----------------------------------------------------------------------

# The command lane flops of the transmitter are moved to the falling edge of
# the core clock, so the words of lane ca no longer leave on the edge of
# tx_clk_*_ca. One run must then fail, and only on the lane edge check.
TB_LANE_DIR := $(TB_BUILD)/lane_selftest
TB_LANE_RTL := $(TB_LANE_DIR)/dmc_cmd_tx.sv
TB_LANE_BIN := $(TB_LANE_DIR)/verilator/V$(TB_TOP)
TB_LANE_RUN := writes
TB_LANE_LOG := $(TB_LANE_DIR)/$(TB_LANE_RUN).log

$(TB_LANE_RTL): rtl/dmc_cmd_tx.sv
	mkdir -p $(TB_LANE_DIR)
	sed '/^    always_ff @(posedge clk) begin$$/{N;N;/tx_ca <= .0;/s/posedge clk/negedge clk/;}' $< > $@
	@[ "$$(diff $< $@ | grep -c '^[<>]')" = 2 ] && grep -A2 'always_ff @(negedge clk)' $@ | grep -q "tx_ca <= '0;" \
	  || { echo "lane self-test: command lane flops not found in $<"; rm -f $@; exit 1; }

$(TB_LANE_BIN): $(patsubst rtl/dmc_cmd_tx.sv,$(TB_LANE_RTL),$(TB_FILES))
	$(call tb_verilate,$(TB_LANE_DIR)/verilator,$^)

.PHONY: bench-lane-selftest
bench-lane-selftest: $(TB_LANE_BIN)
	@$(TB_LANE_BIN) +test=$(TB_LANE_RUN) +period_ns=$(TB_PERIOD) > $(TB_LANE_LOG) 2>&1; \
	grep -m 3 'BENCH FAIL cycle' $(TB_LANE_LOG); \
	grep '^lane words' $(TB_LANE_LOG); \
	last=$$(grep -v '^- ' $(TB_LANE_LOG) | tail -1); \
	echo "mutant: $$last"; \
	case "$$last" in "BENCH FAIL $(TB_LANE_RUN):"*) ;; \
	  *) echo "FAIL the $(TB_LANE_RUN) run did not fail with the command lane on the falling edge"; exit 1;; esac; \
	grep -q 'BENCH FAIL cycle .*: lane [ab]_ca: ' $(TB_LANE_LOG) \
	  || { echo "FAIL no command lane edge error in $(TB_LANE_LOG)"; exit 1; }; \
	if grep 'BENCH FAIL cycle' $(TB_LANE_LOG) | grep -v ': lane [ab]_ca: '; then \
	  echo "FAIL errors other than the command lane edge in $(TB_LANE_LOG)"; exit 1; fi; \
	total=$$(echo "$$last" | sed -n 's/.*: \([0-9]*\) errors$$/\1/p'); \
	grep -q "^lane words .*, $$total errors off their clock edges$$" $(TB_LANE_LOG) \
	  || { echo "FAIL the run counts errors beyond the lane edge check in $(TB_LANE_LOG)"; exit 1; }; \
	echo "ok   the $(TB_LANE_RUN) run fails on the command lane edges only"

# Four-state runs with the simulator
include tools/bench.mk
bench-sim: bench-sim-runs
