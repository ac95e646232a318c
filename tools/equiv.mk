# ----------------------------------------------------------------------
# equiv.mk    Equivalence of the last layout netlist to the RTL
# ----------------------------------------------------------------------

# The lane ECO writes the last database of the layout
EQUIV_DB        ?= $(BUILD_DIR)/5_3_eco.odb
EQUIV_DIR        = $(BUILD_DIR)/equiv
EQUIV_NETLIST    = $(EQUIV_DIR)/layout.v
EQUIV_LIBERTY    = $(EQUIV_DIR)/liberty.txt
EQUIV_REF_DIR    = $(EQUIV_DIR)/ref
EQUIV_STAGES     = $(SYNTH_DIR)/stages

export EQUIV_CPUS    ?= 0-3
export EQUIV_THREADS := 4
export EQUIV_WALL_S  ?= 1800
export EQUIV_TOP     := $(DESIGN)

RUN_EQUIV        = tools/equiv.sh

.PHONY: equiv equiv-inputs equiv-selftest

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

equiv-inputs: $(EQUIV_DB)
	@mkdir -p $(EQUIV_REF_DIR) $(LOGS_DIR)
	EQUIV_DB=$(abspath $(EQUIV_DB)) EQUIV_NETLIST=$(abspath $(EQUIV_NETLIST)) EQUIV_LIBERTY=$(abspath $(EQUIV_LIBERTY)) \
	    taskset -c $(EQUIV_CPUS) laypnr -exit tools/equiv_netlist.tcl > $(LOGS_DIR)/equiv_netlist.log 2>&1 \
	    || { tail -20 $(LOGS_DIR)/equiv_netlist.log; exit 1; }
	taskset -c $(EQUIV_CPUS) gatesyn ref --top $(DESIGN) --threads $(EQUIV_THREADS) \
	    $$(sed 's/^/--lib /' $(EQUIV_LIBERTY)) --remove-port scan_out --names slang \
	    --findings $(EQUIV_REF_DIR)/findings.txt -o $(EQUIV_REF_DIR)/ref.v $(RTL_FILES) \
	    > $(LOGS_DIR)/equiv_ref.log 2>&1 || { tail -20 $(LOGS_DIR)/equiv_ref.log; exit 1; }

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

equiv: equiv-inputs
	$(RUN_EQUIV) $(EQUIV_DIR)/check $(EQUIV_NETLIST) $(EQUIV_REF_DIR) $(EQUIV_LIBERTY) $(EQUIV_STAGES)

# One gate of the layout netlist turned from XOR to XNOR must be found,
# as a difference and not as a run without an answer.
equiv-selftest: equiv-inputs
	sed '0,/^ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /' $(EQUIV_NETLIST) > $(EQUIV_DIR)/faulty.v
	@! cmp -s $(EQUIV_NETLIST) $(EQUIV_DIR)/faulty.v || { echo "equiv-selftest: no gate was changed"; exit 1; }
	@status=0; \
	$(RUN_EQUIV) $(EQUIV_DIR)/selftest $(EQUIV_DIR)/faulty.v $(EQUIV_REF_DIR) $(EQUIV_LIBERTY) $(EQUIV_STAGES) || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/selftest/run.log; then \
	    echo "ok   faulty netlist fails the check"; \
	else \
	    echo "FAIL faulty netlist ended with status $$status"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Two steps, for a layout that is not the plain result of its RTL's
# synthesis (a functional ECO): the RTL against its synthesized netlist,
# with the stages of that synthesis, then that netlist against the
# layout's netlist, registers paired by name. Each step passes only on
# exit 0.
# ----------------------------------------------------------------------

EQUIV_SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v

.PHONY: equiv-two-step equiv-two-step-selftest

equiv-two-step: equiv-inputs
	@echo "== step 1: RTL against the synthesized netlist"
	$(RUN_EQUIV) $(EQUIV_DIR)/synth $(EQUIV_SYNTH_NETLIST) $(EQUIV_REF_DIR) $(EQUIV_LIBERTY) $(EQUIV_STAGES)
	@echo "== step 2: synthesized netlist against the layout netlist"
	EQUIV_GOLDEN=$(EQUIV_SYNTH_NETLIST) $(RUN_EQUIV) $(EQUIV_DIR)/layout $(EQUIV_NETLIST) $(EQUIV_REF_DIR) \
	    $(EQUIV_LIBERTY) -

# The second step must find one gate of the layout netlist turned from XOR
# to XNOR, as a difference and not as a run without an answer.
equiv-two-step-selftest: equiv-inputs
	sed '0,/^ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /' $(EQUIV_NETLIST) > $(EQUIV_DIR)/faulty.v
	@! cmp -s $(EQUIV_NETLIST) $(EQUIV_DIR)/faulty.v || { echo "equiv-two-step-selftest: no gate was changed"; exit 1; }
	@status=0; \
	EQUIV_GOLDEN=$(EQUIV_SYNTH_NETLIST) $(RUN_EQUIV) $(EQUIV_DIR)/selftest $(EQUIV_DIR)/faulty.v $(EQUIV_REF_DIR) \
	    $(EQUIV_LIBERTY) - || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_DIR)/selftest/run.log; then \
	    echo "ok   faulty layout netlist fails the second step"; \
	else \
	    echo "FAIL faulty layout netlist ended with status $$status"; exit 1; \
	fi
