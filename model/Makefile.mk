# ======================================================================
# Makefile.mk
# Murphi models of the match protocol
# ======================================================================

MODEL_DIR   := build/model
MODEL_NAMES := message pipeline
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --pack-state off

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# A run passes only when the checker exits cleanly and prints its
# no-error status line.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%_checker
	$< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; false; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep "rules fired in" $(MODEL_DIR)/$*.log

.PRECIOUS: $(MODEL_DIR)/%.c

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%_checker: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
