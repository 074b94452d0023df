MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 4 --deadlock-detection off
MODEL_CC := cc -O2 -mcx16
MODEL_LIMIT := 300
MODEL_RUNS := messages messages_one_engine pipeline pipeline_one_engine
MODEL_FAULTS := messages_hold messages_passing pipeline_unfenced

.PHONY: model model-hang model-r-order model-rewalk

# every run must report no error within the limit
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$run.verifier > $(MODEL_BUILD)/$$run.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$$run.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then \
	    echo "model $$run: pass, $$states ($$seconds s wall)"; \
	  else \
	    echo "model $$run: FAIL, exit $$status after $$seconds s, see $(MODEL_BUILD)/$$run.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# a run with an old rule passes only when the checker reports the fault it caused
define model_fault
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1).verifier > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 1 ] && grep -q '$(2)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): fault found as expected, trace of $$(grep -c '^Rule' $(MODEL_BUILD)/$(1).log) rules, $$states ($$seconds s wall)"; \
	else \
	  echo "model $(1): FAIL, fault not found (exit $$status after $$seconds s), see $(MODEL_BUILD)/$(1).log"; \
	  exit 1; \
	fi
endef

model-hang: $(MODEL_BUILD)/messages_hold.verifier
	$(call model_fault,messages_hold,liveness property "traffic drains" violated)

model-r-order: $(MODEL_BUILD)/messages_passing.verifier
	$(call model_fault,messages_passing,Assertion failed: .*upstream response order broken)

model-rewalk: $(MODEL_BUILD)/pipeline_unfenced.verifier
	$(call model_fault,pipeline_unfenced,Assertion failed: .*filled head with the oldest ticket walks again)

$(MODEL_BUILD):
	mkdir -p $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/messages.m: model/messages.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pipeline.m: model/pipeline.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%_one_engine.m: model/%.m | $(MODEL_BUILD)
	sed 's/^  ENGINES: 2;$$/  ENGINES: 1;/' $< > $@
	grep -q '^  ENGINES: 1;$$' $@

$(MODEL_BUILD)/messages_hold.m: model/messages.m | $(MODEL_BUILD)
	sed -e 's/^  ENGINES: 2;$$/  ENGINES: 1;/' -e 's/^  TRANSACTIONS: 3;$$/  TRANSACTIONS: 2;/' \
	    -e 's/^  HOLD_FINISHED_WALK: false;$$/  HOLD_FINISHED_WALK: true;/' $< > $@
	grep -q '^  HOLD_FINISHED_WALK: true;$$' $@

$(MODEL_BUILD)/messages_passing.m: model/messages.m | $(MODEL_BUILD)
	sed 's/^  READ_PASSES_ANSWER: false;$$/  READ_PASSES_ANSWER: true;/' $< > $@
	grep -q '^  READ_PASSES_ANSWER: true;$$' $@

$(MODEL_BUILD)/pipeline_unfenced.m: model/pipeline.m | $(MODEL_BUILD)
	sed 's/^  FILL_UNFENCED: false;$$/  FILL_UNFENCED: true;/' $< > $@
	grep -q '^  FILL_UNFENCED: true;$$' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

# one thread keeps each fault trace the same from run to run
$(MODEL_FAULTS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --threads 1 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread
