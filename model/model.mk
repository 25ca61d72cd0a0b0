# ============================================================================
# model.mk
# Protocol model checks with Rumur
# ============================================================================

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_DIR     := build/model
MODEL_NAMES   := message pipeline

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# ----------------------------------------------------------------------------
# Verifier generation and compilation
# ----------------------------------------------------------------------------

$(MODEL_DIR)/%.c: model/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A verifier exits non-zero on a failed property, a deadlock or a cover that
# was never reached. timeout exits with 124 past the limit.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%
	@echo "model: $* (log in $(MODEL_DIR)/$*.log)"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -E "No error found|error\(s\) found|states, .* rules fired" $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* failed"; exit 1; fi
