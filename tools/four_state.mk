# FOUR-STATE RESET
# The block starts from X in every register and memory, and no control
# output may stay unknown after the resets. FOUR_STATE_RTL_DIR runs the same
# testbench on another copy of the RTL.
FOUR_STATE_RTL_DIR ?= rtl
FOUR_STATE_SEED ?= 1
FOUR_STATE_TIMEOUT ?= 120
FOUR_STATE_DIR = $(BUILD)/four_state
FOUR_STATE_LOG = $(FOUR_STATE_DIR)/four_state.$(FOUR_STATE_SEED).log

# The run is short, so it keeps to three cores of its own beside the flow's.
FOUR_STATE_CORES ?= 12-14
FOUR_STATE_THREADS ?= 3

.PHONY: four-state

four-state:
	@mkdir -p "$$(readlink -m $(FOUR_STATE_DIR))"
	@sed 's#^rtl/#$(FOUR_STATE_RTL_DIR)/#' tests/four_state/files.f > $(FOUR_STATE_DIR)/files.f
	@missing=0; \
	for file in $$(cat $(FOUR_STATE_DIR)/files.f); do \
	  [ -f $$file ] || { echo "missing $$file"; missing=1; }; \
	done; \
	[ $$missing = 0 ] || { echo "FAIL  four-state reset: files missing"; exit 1; }
	@status=0; \
	timeout $(FOUR_STATE_TIMEOUT) taskset -c $(FOUR_STATE_CORES) \
	  $(RUN_SIMULATION) -f $(FOUR_STATE_DIR)/files.f --top four_state_tb --seed $(FOUR_STATE_SEED) \
	  --timescale 1ns/1ps --threads $(FOUR_STATE_THREADS) --build-threads $(FOUR_STATE_THREADS) \
	  > $(FOUR_STATE_LOG) 2>&1 || status=$$?; \
	if [ $$status = 0 ] && [ "$$(tail -1 $(FOUR_STATE_LOG))" = "FOUR STATE PASS" ]; then \
	  echo "PASS  four-state reset of $(FOUR_STATE_RTL_DIR) (see $(FOUR_STATE_LOG))"; \
	else \
	  [ $$status = 124 ] && echo "timed out after $(FOUR_STATE_TIMEOUT) s"; \
	  grep -m 1 'first failure' $(FOUR_STATE_LOG); \
	  echo "FAIL  four-state reset of $(FOUR_STATE_RTL_DIR), exit $$status (see $(FOUR_STATE_LOG))"; \
	  exit 1; \
	fi
