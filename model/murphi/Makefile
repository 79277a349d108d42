# ============================================================================
# Makefile
# Generate, build and run the Murphi models
# ============================================================================

MODEL_DIR  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD_DIR  ?= $(abspath $(MODEL_DIR)../../build/model)
MODELS     := ack_messages window_pipeline

THREADS    := 2
TIME_LIMIT := 300
CFLAGS     := -O2 -mcx16

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD_DIR)/%.log)

$(BUILD_DIR):
	mkdir -p $@

$(BUILD_DIR)/%.c: $(MODEL_DIR)%.m | $(BUILD_DIR)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# A run that times out, fails a property or prints no verdict fails the target.
$(BUILD_DIR)/%.log: $(BUILD_DIR)/%
	@rm -f $@
	timeout $(TIME_LIMIT) $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	@grep -q "No error found" $@.run || { tail -40 $@.run; exit 1; }
	@grep -A2 "State Space Explored" $@.run | tail -1
	mv $@.run $@

clean:
	rm -f $(MODELS:%=$(BUILD_DIR)/%) $(MODELS:%=$(BUILD_DIR)/%.c) \
	      $(MODELS:%=$(BUILD_DIR)/%.log) $(MODELS:%=$(BUILD_DIR)/%.log.run)
