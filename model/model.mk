# ----------------------------------------------------------------------
# model.mk    Model checking of the ordering and pick models
# ----------------------------------------------------------------------

MODEL_SRC     := model
MODEL_BUILD   := build/model
MODEL_LIMIT   := 300
MODEL_THREADS := 4
MODEL_CFLAGS  := -O2 -mcx16

RUMUR    ?= rumur
MODEL_CC ?= cc

.PHONY: model model-check model-counterexamples

model: model-check model-counterexamples

$(MODEL_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------
# Build a verifier
# ----------------------------------------------------------------------

$(MODEL_BUILD)/%.m: $(MODEL_SRC)/%.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------
# Models that must pass
# ----------------------------------------------------------------------

MODELS := ordering pick

model-check: $(MODELS:%=$(MODEL_BUILD)/%.bin)
	@set -e; for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.bin > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model $$name: time-out after $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -A 3 'error trace for the error' $$log || tail -n 20 $$log; \
	    echo "model $$name: failed, see $$log"; exit 1; \
	  fi; \
	  grep -E 'states, .* rules fired' $$log; \
	done

# ----------------------------------------------------------------------
# Counterexamples: each rule taken out must give its failure
# ----------------------------------------------------------------------

# name, model, change to the model, expected message (extended regular expression)
define counterexample
COUNTEREXAMPLES += $(1)

$(MODEL_BUILD)/$(1).m: $(MODEL_SRC)/$(2).m | $(MODEL_BUILD)
	sed -e '$(3)' $$< > $$@
	! cmp -s $$< $$@

.PHONY: model-counterexample-$(1)
model-counterexample-$(1): $(MODEL_BUILD)/$(1).bin
	@echo "counterexample $(1)"
	@status=0; timeout $(MODEL_LIMIT) $$< > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "counterexample $(1): time-out after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$$$status -ne 1 ] || ! grep -Eq '$(4)' $(MODEL_BUILD)/$(1).log; then \
	  tail -n 20 $(MODEL_BUILD)/$(1).log; \
	  echo "counterexample $(1): expected '$(4)', see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
	@grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log
endef

$(eval $(call counterexample,ordering-unordered-reservation,ordering,s/^\(  ORDERED_RESERVATION *: *\)true;/\1false;/,deadlock))
$(eval $(call counterexample,ordering-short-rx-reset,ordering,s/^\(  RESET_COVERS_LATENCY *: *\)true;/\1false;/,read data for a burst that is not waiting))
$(eval $(call counterexample,ordering-no-id-table,ordering,s/^\(  ID_TABLE *: *\)true;/\1false;/,reads of one ID returned out of order))
$(eval $(call counterexample,ordering-free-insertion,ordering,s/^\(  INSERT_IN_ORDER *: *\)true;/\1false;/,class order broken on one address))
$(eval $(call counterexample,pick-early-select,pick,s/^\(  LATE_SELECT *: *\)true;/\1false;/,ACT inside tRRD|two commands in one lane slot))
$(eval $(call counterexample,pick-hit-before-pick,pick,s/^\(  HIT_AFTER_PICK *: *\)true;/\1false;/,column to the wrong row))
$(eval $(call counterexample,pick-no-carry-at-slot-end,pick,s/^\(  CARRY_AT_SLOT_END *: *\)true;/\1false;/,oldest entry waits))
$(eval $(call counterexample,pick-no-row-order,pick,s/^\(  ROW_ORDER *: *\)true;/\1false;/,oldest entry waits))
$(eval $(call counterexample,pick-short-stream-slot,pick,s/^\(  STREAM_SLOT *: *\)24;/\120;/,oldest entry waits))

# One after the other, so that each run has its threads to itself
MODEL_MAKEFILE := $(firstword $(MAKEFILE_LIST))

model-counterexamples: model-check
	@set -e; for name in $(COUNTEREXAMPLES); do \
	  $(MAKE) --no-print-directory -f $(MODEL_MAKEFILE) model-counterexample-$$name; \
	done
