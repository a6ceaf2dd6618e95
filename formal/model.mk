# ============================================================================
# model.mk : build and run the Murphi protocol models
# ============================================================================

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
RUMUR         := rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC      := cc -O2 -mcx16

# name : model file : constant=value : text the run must print
MODEL_FAULTS := \
  no_invalidate:protocol:RELEASE_INVALIDATES=false:valid \
  early_release:protocol:ENGINE_WAITS_WRITE=false:ownership \
  early_drain:protocol:DRAIN_AFTER_ACCEPT=false:handed \
  free_any_order:protocol:FREE_IN_ORDER=false:handed \
  no_bypass:lockpipe:BYPASS_WRITE=false:ownership \
  no_waiting:lockpipe:ENGINE_WAITING=false:progress

.PHONY: model model-clean
.SECONDARY:

model: $(MODEL_DIR)/protocol.pass $(MODEL_DIR)/lockpipe.pass $(MODEL_DIR)/faults.pass

$(MODEL_DIR)/%: formal/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@.c $<
	$(MODEL_CC) -o $@ $@.c -lpthread

# a run passes only on the checker's own "No error found" within the limit
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%
	@rm -f $@
	@echo "model $*: running, limit $(MODEL_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $<.log 2>&1; code=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $<.log | tail -1; \
	echo "model $*: exit $$code after $$((end - start)) s"; \
	if [ $$code -eq 124 ]; then echo "model $*: FAIL, time limit reached"; exit 1; fi; \
	if [ $$code -ne 0 ] || ! grep -q "No error found" $<.log; then \
	  grep -m1 -A2 "error trace for the error" $<.log; echo "model $*: FAIL, see $<.log"; exit 1; fi
	@echo "model $*: PASS" | tee $@

# each rule switched off must give its counterexample, or the models check nothing
$(MODEL_DIR)/faults.pass: formal/protocol.m formal/lockpipe.m
	@rm -f $@
	@set -e; for item in $(MODEL_FAULTS); do \
	  name=$$(echo "$$item" | cut -d: -f1); \
	  file=$$(echo "$$item" | cut -d: -f2); \
	  const=$$(echo "$$item" | cut -d: -f3 | cut -d= -f1); \
	  value=$$(echo "$$item" | cut -d: -f3 | cut -d= -f2); \
	  expect=$$(echo "$$item" | cut -d: -f4); \
	  sed "s/^\(  $$const *\): [a-z0-9]*;/\1: $$value;/" formal/$$file.m > $(MODEL_DIR)/fault_$$name.m; \
	  grep -q "^  $$const *: $$value;" $(MODEL_DIR)/fault_$$name.m || { echo "fault $$name: $$const not found"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/fault_$$name.c $(MODEL_DIR)/fault_$$name.m >/dev/null; \
	  $(MODEL_CC) -o $(MODEL_DIR)/fault_$$name $(MODEL_DIR)/fault_$$name.c -lpthread; \
	  code=0; timeout $(MODEL_LIMIT) $(MODEL_DIR)/fault_$$name > $(MODEL_DIR)/fault_$$name.log 2>&1 || code=$$?; \
	  seen=$$(grep -m1 -A2 "error trace for the error" $(MODEL_DIR)/fault_$$name.log | grep -v "^$$" | tail -1 | sed 's/^[[:space:]]*//'); \
	  echo "fault $$name ($$const=$$value): exit $$code, $$seen"; \
	  if [ $$code -ne 1 ] || ! echo "$$seen" | grep -q "$$expect"; then echo "fault $$name: FAIL, counterexample not found"; exit 1; fi; \
	done
	@echo "model faults: PASS" | tee $@

model-clean:
	rm -rf $(MODEL_DIR)
