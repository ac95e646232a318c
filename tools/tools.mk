# ----------------------------------------------------------------------
# tools.mk    Tool commands of the build
# ----------------------------------------------------------------------

# Runs are pinned to the cores in CPUS, eight threads each
CPUS           ?= 0-7

RUN_SYNTHESIS   = taskset -c $(CPUS) gatesyn tools/synth.tcl
RUN_LAYOUT      = taskset -c $(CPUS) laypnr -exit

# Timing repair of the routed block, sourced by the route stage
export ROUTED_REPAIR_SCRIPT := $(CURDIR)/tools/routed_repair.tcl

# Version lines for tools/README.rst
.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

include tools/equiv.mk
include tools/reset_x.mk

# Cells by unit, from a synthesis that groups the cells into the units
RUN_SYNTH_UNITS = taskset -c $(CPUS) gatesyn tools/synth_units.tcl

.PHONY: synth-units
synth-units: $(BUILD_DIR)/synth_units/units.rpt
$(BUILD_DIR)/synth_units/units.rpt: $(SYNTH_INPUTS) tools/synth_units.tcl
	@mkdir -p $(LOGS_DIR)
	SYNTH_DIR=$(abspath $(dir $@)) SDC_FILE=$(abspath $(SDC_FILE)) RTL_FILES="$(abspath $(RTL_FILES))" \
	    $(RUN_SYNTH_UNITS) > $(LOGS_DIR)/1_synth_units.log 2>&1 || { tail -20 $(LOGS_DIR)/1_synth_units.log; exit 1; }
