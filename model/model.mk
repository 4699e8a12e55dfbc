# MURPHI MODELS

MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --set-capacity 1073741824

.PHONY: model model-check model-mutants $(addprefix model-,$(MODEL_NAMES))

model: model-check model-mutants

model-check: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# A run that is cut off by the time limit fails like one that finds an error.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.bin
	@echo "model $*: checking"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  tail -n 60 $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAILED (exit $$status, log in $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@echo "model $*: passed,$$(grep 'states,' $(MODEL_BUILD)/$*.log)"

# MUTANTS

# Each line is model|text|replacement|message that the checker must then print.
define MODEL_MUTANTS
messages|return !slots[s].mask[f];|return true;|flits sent in error are dropped
messages|order[h.link].count < ORDER_DEPTH;|order[h.link].count < 1;|ordered response out of order
messages|return slot_credit_messages[l] > 0;|return slot_credit_messages[l] > 1;|no deadlock
pipeline|if slots[merged].allocated & !completion.taken then|if slots[merged].allocated then|completion flit handled against its case
pipeline|RETIRE_DEPTH: 3;|RETIRE_DEPTH: 1;|fifo overflow
pipeline|return Complete(order[source].head.slot);|return true;|slot owned exactly once
pipeline|if retire_queue.count > 0 then|if retire_queue.count > 0 & winner = NONE then|ordered response out of order
pipeline|tags_owed[released_link] := tags_owed[released_link] + 1;|tags_owed[released_link] := tags_owed[released_link];|no deadlock
endef
export MODEL_MUTANTS

model-mutants: | $(MODEL_BUILD)
	@printf '%s\n' "$$MODEL_MUTANTS" | { \
	number=0; failed=0; \
	while IFS='|' read -r name text replacement message; do \
	  [ -n "$$name" ] || continue; \
	  number=$$((number + 1)); \
	  mutant=$(MODEL_BUILD)/mutant$$number; \
	  if ! awk -v old="$$text" -v new="$$replacement" \
	    '{ i = index($$0, old); if (i > 0 && !done) { $$0 = substr($$0, 1, i - 1) new substr($$0, i + length(old)); done = 1 } print } END { if (!done) exit 3 }' \
	    model/$$name.m > $$mutant.m; then \
	    echo "mutant $$number of $$name: text not found: $$text"; failed=$$((failed + 1)); continue; \
	  fi; \
	  rumur $(RUMUR_FLAGS) --output $$mutant.c $$mutant.m > $$mutant.log 2>&1 \
	    && cc -O2 -mcx16 -pthread -o $$mutant.bin $$mutant.c \
	    && timeout $(MODEL_SECONDS) $$mutant.bin > $$mutant.log 2>&1; \
	  if grep -qF "$$message" $$mutant.log; then \
	    echo "mutant $$number of $$name: caught ($$message)"; \
	  else \
	    echo "mutant $$number of $$name: NOT caught, expected \"$$message\" (log in $$mutant.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "model mutants: $$((number - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$number -gt 0 ]; }
