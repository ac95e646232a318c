# ----------------------------------------------------------------------
# scan.mk    Scan shift simulation of the final netlist
# ----------------------------------------------------------------------

SCAN_DIR        = build/scan_sim
SCAN_CPUS      ?= 8-11
SCAN_DEF        = $(BUILD_DIR)/final/$(DESIGN).def
SCAN_REPORT     = $(BUILD_DIR)/reports/scan_chains.rpt
SCAN_CELLS      = $(SCAN_DIR)/cells
SCAN_RUN        = SCAN_CPUS=$(SCAN_CPUS) bash scripts/scan_shift/run_scan.sh
KIT_MODELS      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Two flops on chains of different clocks, by chain and position
SCAN_SWAP       = --first 3 100 --second 14 700

.PHONY: scan-sim scan-sim-selftest

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The final layout, with the hold buffers of shift and the port buffers
$(SCAN_DIR)/dmc.v: $(SCAN_DEF) scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	SCAN_DEF=$(abspath $(SCAN_DEF)) SCAN_NETLIST=$(abspath $@) \
	    taskset -c $(SCAN_CPUS) openroad -no_init -exit -threads 4 scripts/scan_shift/write_netlist.tcl \
	    > $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }

# The kit models are RVT only: the other flavours are renamed copies.
# The sequential primitives update in the same time step as their clock
# in the simulator, so a zero-delay chain shifts through every stage at
# once. Each flop and latch output is given 10 ps to avoid that.
$(SCAN_CELLS)/.done:
	@test -d $(KIT_MODELS) || { echo "missing cell models in $(KIT_MODELS)"; exit 1; }
	@rm -rf $(SCAN_CELLS) && mkdir -p $(SCAN_CELLS)
	@for model in $(KIT_MODELS)/*RVT*.v $(KIT_MODELS)/empty.v; do \
	    name=$$(basename $$model .v); \
	    for vt in L R SL; do \
	        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	            -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
	            $$model > $(SCAN_CELLS)/$${name}_$$vt.v || exit 1; \
	    done; \
	done
	@test $$(grep -c "buf #0.01" $(SCAN_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101_R.v) -gt 0 \
	    || { echo "no flop outputs delayed in the cell models"; exit 1; }
	@touch $@

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

scan-sim: $(SCAN_DIR)/dmc.v $(SCAN_CELLS)/.done
	@test -s $(SCAN_REPORT) || { echo "missing $(SCAN_REPORT)"; echo "SCAN FAIL"; exit 1; }
	$(SCAN_RUN) $(SCAN_DIR)/dmc.v $(SCAN_REPORT) $(SCAN_CELLS) $(SCAN_DIR)/good

# A copy with the SI pins of two flops exchanged must fail on both chains
# and pass on the others
$(SCAN_DIR)/swapped/dmc.v: $(SCAN_DIR)/dmc.v scripts/scan_shift/swap_si.py
	@mkdir -p $(dir $@)
	taskset -c $(SCAN_CPUS) python3 scripts/scan_shift/trace_chains.py --netlist $< --report $(SCAN_REPORT) \
	    --header $(@D)/source_chains.svh --order $(@D)/source_order.txt > $(@D)/source_trace.log
	python3 scripts/scan_shift/swap_si.py --netlist $< --order $(@D)/source_order.txt --output $@ $(SCAN_SWAP)

scan-sim-selftest: $(SCAN_DIR)/swapped/dmc.v $(SCAN_CELLS)/.done
	@$(SCAN_RUN) $< $(SCAN_REPORT) $(SCAN_CELLS) $(SCAN_DIR)/swapped > $(SCAN_DIR)/swapped/run.log 2>&1; \
	status=$$?; cat $(SCAN_DIR)/swapped/run.log; \
	if [ $$status -eq 0 ]; then echo "FAIL swapped netlist passed the scan check"; exit 1; fi; \
	for chain in 3 14; do \
	    grep -Eq "^chain +$$chain .*FAIL$$" $(SCAN_DIR)/swapped/run.log || { echo "FAIL no miss on chain $$chain"; exit 1; }; \
	done; \
	grep -Eq "^chain +0 .*pass$$" $(SCAN_DIR)/swapped/run.log || { echo "FAIL chain 0 did not pass"; exit 1; }; \
	tail -1 $(SCAN_DIR)/swapped/run.log | grep -qx "SCAN FAIL" || { echo "FAIL no SCAN FAIL verdict"; exit 1; }; \
	echo "ok   swapped SI pins fail chains 3 and 14"
