# ----------------------------------------------------------------------
# tools.mk    Tool commands of the build
# ----------------------------------------------------------------------

# Runs are pinned to the cores in CPUS, eight threads each
CPUS           ?= 0-7

RUN_SYNTHESIS   = taskset -c $(CPUS) gatesyn tools/synth.tcl
RUN_LAYOUT      = taskset -c $(CPUS) laypnr -exit

# Version lines for tools/README.rst
.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

include tools/equiv.mk
include tools/reset_x.mk
