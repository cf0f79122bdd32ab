# ----------------------------------------------------------------------------
# model.mk  Murphi protocol models (make model)
# ----------------------------------------------------------------------------

MODEL_DIR   ?= model
MODEL_BUILD ?= $(BUILD)/model_check
RUMUR       ?= rumur
MODEL_CC    ?= gcc

MODEL_NAMES := reconcile fill_pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# the verifier exits non-zero on any error or deadlock
$(MODEL_BUILD)/%.log: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuttering --threads 4 --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/$* > $@.tmp 2>&1
	mv $@.tmp $@
	grep -A2 "State Space Explored" $@
