# ----------------------------------------------------------------------
# bench.mk    Four-state bench runs with Poppy
# ----------------------------------------------------------------------

TB_POPPY_DIR := $(TB_BUILD)/poppy

.PHONY: bench-sim-runs
bench-sim-runs: $(TB_FILES)
	@mkdir -p $(TB_POPPY_DIR); failed=0; \
	for run in $(TB_RUNS); do \
	  poppy sim --timescale 1ns/1ps --threads 4 --cache $(TB_POPPY_DIR)/cache \
	    -top $(TB_TOP) $(TB_FILES) +test=$$run +period_ns=$(TB_PERIOD) \
	    > $(TB_POPPY_DIR)/$$run.log 2>&1; \
	  last=$$(tail -1 $(TB_POPPY_DIR)/$$run.log); \
	  printf '%-14s %s\n' $$run "$$last"; \
	  grep -q '^BENCH PASS$$' $(TB_POPPY_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(TB_POPPY_DIR)/$$run.log \
	    || failed=1; \
	done; \
	exit $$failed
