# ----------------------------------------------------------------------
# reset_x.mk    Four-state reset check with Poppy
# ----------------------------------------------------------------------

RESET_X_BUILD   ?= build/reset_x
RESET_X_CPUS    ?= 8-9
RESET_X_THREADS := 2
RESET_X_TOP     := reset_x_tb

RESET_X_RTL     := rtl/dmc_pkg.sv $(filter-out rtl/dmc_pkg.sv,$(wildcard rtl/*.sv))
RESET_X_MODELS  := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/fakeram7_64x256.sv \
                   $(RESET_X_BUILD)/cells.sv
RESET_X_FILES   := $(RESET_X_RTL) $(RESET_X_MODELS) tb/reset_x_tb.sv

RESET_X_SIM      = taskset -c $(RESET_X_CPUS) poppy sim --timescale 1ns/1ps --threads $(RESET_X_THREADS) \
                   --build-threads $(RESET_X_THREADS) --cache $(RESET_X_BUILD)/cache -top $(RESET_X_TOP)

.PHONY: reset-x reset-x-selftest

# Kit cells of the clock wrappers, from the bench recipe
$(RESET_X_BUILD)/cells.sv:
	$(MAKE) --no-print-directory -f tb/tb.mk TB_BUILD=$(RESET_X_BUILD) $@

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

reset-x: $(RESET_X_FILES)
	@mkdir -p $(RESET_X_BUILD)
	@$(RESET_X_SIM) $(RESET_X_FILES) > $(RESET_X_BUILD)/reset_x.log 2>&1; \
	status=$$?; \
	last=$$(tail -1 $(RESET_X_BUILD)/reset_x.log); \
	echo "$$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "RESET-X PASS" ] \
	  || { echo "reset-x: failed (exit $$status), see $(RESET_X_BUILD)/reset_x.log"; exit 1; }

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

# The write-address ready of the configuration port loses its reset value.
# The check must fail and name axi_awready.
RESET_X_MUTANT_DIR := $(RESET_X_BUILD)/selftest
RESET_X_MUTANT_RTL := $(RESET_X_MUTANT_DIR)/dmc_cfg.sv
RESET_X_MUTANT_LOG := $(RESET_X_MUTANT_DIR)/reset_x.log

$(RESET_X_MUTANT_RTL): rtl/dmc_cfg.sv
	@mkdir -p $(RESET_X_MUTANT_DIR)
	sed "/if (rst) begin/,/end else begin/{/aw_ready *<= 1'b1;/d;}" $< > $@
	@[ $$(grep -c "aw_ready *<= 1'b1;" $<) -eq 2 ] && [ $$(grep -c "aw_ready *<= 1'b1;" $@) -eq 1 ] \
	  || { echo "reset-x-selftest: reset of aw_ready not found in $<"; rm -f $@; exit 1; }

reset-x-selftest: $(patsubst rtl/dmc_cfg.sv,$(RESET_X_MUTANT_RTL),$(RESET_X_FILES))
	@$(RESET_X_SIM) $^ > $(RESET_X_MUTANT_LOG) 2>&1; \
	last=$$(tail -1 $(RESET_X_MUTANT_LOG)); \
	echo "mutant: $$last"; \
	case "$$last" in "RESET-X FAIL"*axi_awready*) ;; \
	  *) echo "FAIL the check did not name axi_awready, see $(RESET_X_MUTANT_LOG)"; exit 1;; esac; \
	echo "ok   the check fails on axi_awready"
