# ============================================================================
# Makefile : build and run the Murphi protocol models
# ============================================================================

BUILD   ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2
LIMIT   ?= 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --colour off
CFLAGS      := -O2 -mcx16

MODELS := dfu_messages dfu_bank_pipe

.PHONY: model faults clean $(MODELS)
.SECONDARY:

model: $(MODELS)

# a run fails on any error and on a run past the time limit
$(MODELS): %: $(BUILD)/%
	@echo "running $@"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	  grep -v "states explored in" $(BUILD)/$@.log | tail -n 12; \
	  if [ $$status -eq 124 ]; then echo "$@: over $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$@: failed"; exit 1; fi; \
	  grep -q "No error found" $(BUILD)/$@.log || { echo "$@: no verdict"; exit 1; }

$(BUILD)/%: $(BUILD)/%.c
	gcc $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD):
	mkdir -p $@

# ============================================================================
# Fault models
# ============================================================================

# Each review fault is put back into a copy of its model, which must then
# fail with the named check.
FAULTS := \
  dfu_bank_pipe:CANCEL_FILL_BROADCAST:descriptor \
  dfu_bank_pipe:FILL_BYPASS:answered \
  dfu_messages:OUT_OF_BOUNDS_SLOT_FILLED:credit

faults: | $(BUILD)
	@for fault in $(FAULTS); do \
	  model=$${fault%%:*}; rest=$${fault#*:}; knob=$${rest%%:*}; check=$${rest#*:}; \
	  variant=$(BUILD)/$${model}_$${knob}; \
	  sed "s/^\(  $$knob *: \)true;/\1false;/" $$model.m > $$variant.m; \
	  grep -q "^  $$knob *: false;" $$variant.m || { echo "$$knob: not found"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	  gcc $(CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$variant > $$variant.log 2>&1; \
	  if grep -q "No error found" $$variant.log; then echo "$$knob: fault not found"; exit 1; fi; \
	  grep -m1 -i "$$check" $$variant.log || { echo "$$knob: other failure"; exit 1; }; \
	  echo "$$knob: found, trace in $$variant.log"; \
	done

clean:
	rm -rf $(BUILD)
