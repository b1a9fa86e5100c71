MODEL_DIR := $(BUILD)/model
MODELS := engine_protocol bank_pipeline
RUMUR_FLAGS := --threads 2 --deadlock-detection off
MODEL_CC := cc -O2 -mcx16
MODEL_LIMIT := 300

.PHONY: model model-mutants

# check each model; a missing tool, an error, a violation or a time-out fails
# $(call run_model,SOURCE,NAME)
define run_model
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(2).c $(1)
	$(MODEL_CC) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
	@echo "model: running $(2), log in $(MODEL_DIR)/$(2).log"
	@timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1; \
	  status=$$?; \
	  grep -A3 "^Status" $(MODEL_DIR)/$(2).log | tail -2; \
	  grep "states, .* rules fired" $(MODEL_DIR)/$(2).log; \
	  if [ $$status -eq 124 ]; then echo "model: $(2) ran past $(MODEL_LIMIT) s"; fi; \
	  exit $$status
endef

model: $(MODELS:%=model-%)

model-%: model/%.m
	$(call run_model,$<,$*)

# Each mutant breaks one rule of a model, and the model must then fail with
# the named error, so every check is seen to catch its fault.
MUTANTS := stale-answer no-locks restart-posted near-end-first no-purge \
  learn-beside-delete credits-at-request answers-in-clear no-credit-check \
  search-after-enter read-skips-buffer youngest-drains read-beside-drain \
  short-hit-window bitmap-clears-hit engine-ignores-credits

stale-answer: MUTANT_MODEL := engine_protocol
stale-answer: MUTANT_EDIT := s~if operation\[i\].outstanding > 0 then~if false then~
stale-answer: MUTANT_ERROR := answer for

no-locks: MUTANT_MODEL := engine_protocol
no-locks: MUTANT_EDIT := s~if operation\[i\].reads\[b\] = UNREAD & !isundefined(owner\[b\]) then~if false then~
no-locks: MUTANT_ERROR := invariant

restart-posted: MUTANT_MODEL := engine_protocol
restart-posted: MUTANT_EDIT := s~if younger(i, j) | operation\[j\].posted then~if younger(i, j) then~
restart-posted: MUTANT_ERROR := an operation that has posted a write was restarted

near-end-first: MUTANT_MODEL := engine_protocol
near-end-first: MUTANT_EDIT := s~w := operation\[i\].plan\[operation\[i\].next\];~w := operation[i].plan[operation[i].planned - 1 - operation[i].next];~
near-end-first: MUTANT_ERROR := a present key is in one of its buckets

no-purge: MUTANT_MODEL := engine_protocol
no-purge: MUTANT_EDIT := s~if queue\[n\] = k then~if false then~
no-purge: MUTANT_ERROR := deleted key inserted again

learn-beside-delete: MUTANT_MODEL := engine_protocol
learn-beside-delete: MUTANT_EDIT := s~active(i) & operation\[i\].key = k end)~active(i) \& operation[i].key = k \& operation[i].kind != DELETE end)~
learn-beside-delete: MUTANT_ERROR := deleted key inserted again

credits-at-request: MUTANT_MODEL := engine_protocol
credits-at-request: MUTANT_EDIT := s~  send(CLEAR_TABLES, 0, w);~  for s : Side do credit[s] := DEPTH; end; send(CLEAR_TABLES, 0, w);~; s~^  if !ready then$$~  if !ready \& a.kind != CREDIT then~
credits-at-request: MUTANT_ERROR := credit counter above the buffer depth

answers-in-clear: MUTANT_MODEL := engine_protocol
answers-in-clear: MUTANT_EDIT := /^  if !ready then$$/,/^  end;$$/d
answers-in-clear: MUTANT_ERROR := answer for an operation that does not wait for one

no-credit-check: MUTANT_MODEL := engine_protocol
no-credit-check: MUTANT_EDIT := s~credit\[bankOf(operation\[i\].plan\[operation\[i\].next\].bucket)\] > 0 &~~; s~^    credit\[bankOf(w.bucket)\] := credit\[bankOf(w.bucket)\] - 1;~    if credit[bankOf(w.bucket)] > 0 then credit[bankOf(w.bucket)] := credit[bankOf(w.bucket)] - 1; end;~
no-credit-check: MUTANT_ERROR := write to a full pending-write buffer

search-after-enter: MUTANT_MODEL := bank_pipeline
search-after-enter: MUTANT_EDIT := s~    next.merged := sram;~    next.merged := sram; if inputStage.op = WRITE then next.merged[inputStage.slot] := inputStage.value; end;~
search-after-enter: MUTANT_ERROR := visibility rule

read-skips-buffer: MUTANT_MODEL := bank_pipeline
read-skips-buffer: MUTANT_EDIT := s~      if n < bufferCount then$$~      if n < bufferCount \& inputStage.lookup != 0 then~
read-skips-buffer: MUTANT_ERROR := READ bucket breaks the visibility rule

youngest-drains: MUTANT_MODEL := bank_pipeline
youngest-drains: MUTANT_EDIT := s~sram\[buffer\[0\].slot\] := buffer\[0\].value;~sram[buffer[bufferCount - 1].slot] := buffer[bufferCount - 1].value; buffer[bufferCount - 1] := buffer[0];~
youngest-drains: MUTANT_ERROR := buffer and SRAM hold every write in order

read-beside-drain: MUTANT_MODEL := bank_pipeline
read-beside-drain: MUTANT_EDIT := s~drainNow := !usesSram(inputStage) & bufferCount > 0;~drainNow := inputStage.lookup = 0 \& bufferCount > 0;~
read-beside-drain: MUTANT_ERROR := SRAM read and written at one edge

short-hit-window: MUTANT_MODEL := bank_pipeline
short-hit-window: MUTANT_EDIT := s~if dataStage.writes\[rspSlot\] | (~if (~
short-hit-window: MUTANT_ERROR := hit bitmap follows the interface's rules

bitmap-clears-hit: MUTANT_MODEL := bank_pipeline
bitmap-clears-hit: MUTANT_EDIT := s~nextBits\[rspSlot\] := true;~nextBits[rspSlot] := !(inputStage.op = BITMAP \& bits[rspSlot]);~
bitmap-clears-hit: MUTANT_ERROR := hit bitmap follows the interface's rules

engine-ignores-credits: MUTANT_MODEL := bank_pipeline
engine-ignores-credits: MUTANT_EDIT := s~    credits > 0$$~    true~; s~if op = WRITE then credits := credits - 1; end;~if op = WRITE \& credits > 0 then credits := credits - 1; end;~
engine-ignores-credits: MUTANT_ERROR := credits count exactly the free entries

model-mutants: $(MUTANTS)

.PHONY: $(MUTANTS)
$(MUTANTS):
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)/mutants
	@sed -e '$(MUTANT_EDIT)' model/$(MUTANT_MODEL).m > $(MODEL_DIR)/mutants/$@.m
	@if cmp -s model/$(MUTANT_MODEL).m $(MODEL_DIR)/mutants/$@.m; then echo "mutant $@: the edit matched nothing"; exit 1; fi
	@rumur $(RUMUR_FLAGS) --quiet --output $(MODEL_DIR)/mutants/$@.c $(MODEL_DIR)/mutants/$@.m
	@$(MODEL_CC) -o $(MODEL_DIR)/mutants/$@ $(MODEL_DIR)/mutants/$@.c -lpthread
	@timeout $(MODEL_LIMIT) $(MODEL_DIR)/mutants/$@ > $(MODEL_DIR)/mutants/$@.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "mutant $@: passed, so its check is blind"; exit 1; fi; \
	  if ! grep -q "$(MUTANT_ERROR)" $(MODEL_DIR)/mutants/$@.log; then \
	    echo "mutant $@: failed without \"$(MUTANT_ERROR)\", see $(MODEL_DIR)/mutants/$@.log"; exit 1; fi; \
	  echo "mutant $@: caught ($(MUTANT_ERROR))"
