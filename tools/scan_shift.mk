# SCAN SHIFT
# scripts/scan_shift.py traces every chain of a netlist and writes a testbench
# that shifts a pattern through all of them at once, and the simulator runs it.
# The Makefile includes this file before it sets BUILD, so paths are spelled out.
SCAN_NETLIST ?= build/final/$(DESIGN_NAME).v
SCAN_DIR ?= build/scan_shift
SCAN_CACHE ?= /var/cache/muleta-scan
SCAN_SEED ?= 1
SCAN_CORES ?= 8-11
SCAN_THREADS ?= 4
SCAN_WALL ?= 1800
SCAN_MEMORY ?= 12
SCAN_EXTRA ?= 64

SCAN_KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                   $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_OWN_MODELS := $(sort $(wildcard rtl/macros/*.sv))

SCAN_TRACE_OPTIONS = --top $(DESIGN_NAME) --scan-cell $(SCAN_CELL) --cache $(abspath $(SCAN_CACHE))/cells \
                     --cell-library $(SCAN_KIT_MODELS) --models $(SCAN_OWN_MODELS)

# The kit's specify blocks only hold zero delays and checks, so they are left out.
SCAN_SIMULATE = taskset -c $(SCAN_CORES) timeout $(SCAN_WALL) $(RUN_SIMULATION) -f files.f --top scan_shift_tb \
                --seed $(SCAN_SEED) +seed=$(SCAN_SEED) -nospecify --timescale 1ns/1ps \
                --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-selftest

# RUN
# $(call scan_shift,FOLDER,NETLIST,SCRIPT OPTIONS) never fails itself and
# leaves SCAN SHIFT PASS or SCAN SHIFT FAIL in FOLDER/result.
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	@echo "scan shift of $(2)"
	@if python3 scripts/scan_shift.py $(2) --out $(1) $(SCAN_TRACE_OPTIONS) --extra $(SCAN_EXTRA) $(3) > $(1)/trace.log 2>&1; then \
	   cat $(1)/trace.log; \
	   ( ulimit -v $$(($(SCAN_MEMORY) * 1048576)); cd $(1) && /usr/bin/time -v -o time.txt $(SCAN_SIMULATE) > sim.log 2>&1 ); \
	   status=$$?; \
	   grep -E '^chain ' $(1)/sim.log; \
	   grep -E 'Elapsed|Maximum resident' $(1)/time.txt | sed 's/^\s*/  /'; \
	   if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/sim.log)" = "SCAN SHIFT PASS" ]; then \
	     echo "SCAN SHIFT PASS" > $(1)/result; \
	   else \
	     echo "simulator exit $$status, see $(1)/sim.log"; \
	     echo "SCAN SHIFT FAIL" > $(1)/result; \
	   fi; \
	 else \
	   grep -v '^SCAN SHIFT' $(1)/trace.log; \
	   echo "SCAN SHIFT FAIL" > $(1)/result; \
	 fi
	@cat $(1)/result
endef

scan-shift:
	$(call scan_shift,$(SCAN_DIR),$(SCAN_NETLIST),)
	@grep -qx "SCAN SHIFT PASS" $(SCAN_DIR)/result

# SELF-TEST
# tests/scan_shift/small.v has an inverter and a hold buffer on its links and
# a clock gate behind clock buffers, and must pass. Each bad input made from
# it must fail, and for its own reason: a wrong parity expected on chain 0,
# the first scan flop with SE tied low, and the SI nets of the first two scan
# flops swapped. SCAN_SELFTEST_NETLIST can name a full netlist instead.
SCAN_SELFTEST_NETLIST ?= tests/scan_shift/small.v
SCAN_SELFTEST_DIR ?= build/scan_shift_selftest
SCAN_BAD := $(SCAN_CACHE)/selftest

scan-shift-selftest:
	@test -f $(SCAN_SELFTEST_NETLIST) || { echo "no netlist at $(SCAN_SELFTEST_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_BAD)
	$(call scan_shift,$(SCAN_SELFTEST_DIR)/good,$(SCAN_SELFTEST_NETLIST),)
	$(call scan_shift,$(SCAN_SELFTEST_DIR)/bad_parity,$(SCAN_SELFTEST_NETLIST),--flip-parity 0)
	@awk -v cell='^ *$(patsubst %_R,%_,$(SCAN_CELL))' \
	  '!done && $$0 ~ cell { flop = 1 } \
	   flop && !done && match($$0, /\.SE\([^)]*\)/) { \
	     $$0 = substr($$0, 1, RSTART - 1) ".SE(1'"'"'b0)" substr($$0, RSTART + RLENGTH); done = 1 } \
	   /\);/ { flop = 0 } { print }' $(SCAN_SELFTEST_NETLIST) > $(SCAN_BAD)/scan_enable.v
	$(call scan_shift,$(SCAN_SELFTEST_DIR)/bad_scan_enable,$(SCAN_BAD)/scan_enable.v,)
	@awk 'NR == FNR { if (count < 2 && match($$0, /\.SI\([^)]*\)/)) net[++count] = substr($$0, RSTART, RLENGTH); next } \
	     seen < 2 && match($$0, /\.SI\([^)]*\)/) { \
	       seen++; $$0 = substr($$0, 1, RSTART - 1) net[3 - seen] substr($$0, RSTART + RLENGTH) } { print }' \
	  $(SCAN_SELFTEST_NETLIST) $(SCAN_SELFTEST_NETLIST) > $(SCAN_BAD)/swapped.v
	$(call scan_shift,$(SCAN_SELFTEST_DIR)/bad_swapped,$(SCAN_BAD)/swapped.v,)
	@grep -qx "SCAN SHIFT PASS" $(SCAN_SELFTEST_DIR)/good/result || { echo "the good netlist failed"; exit 1; }
	@test "$$(grep -c '^chain .* FAIL$$' $(SCAN_SELFTEST_DIR)/bad_parity/sim.log)" = 1 \
	  && grep -q '^chain  0 .* FAIL$$' $(SCAN_SELFTEST_DIR)/bad_parity/sim.log \
	  || { echo "a wrong parity on chain 0 was not refused alone"; exit 1; }
	@grep -q '^chain .* FAIL$$' $(SCAN_SELFTEST_DIR)/bad_scan_enable/sim.log \
	  || { echo "a flop with SE tied low was not refused"; exit 1; }
	@grep -q '^error: ' $(SCAN_SELFTEST_DIR)/bad_swapped/trace.log && ! test -f $(SCAN_SELFTEST_DIR)/bad_swapped/sim.log \
	  || { echo "swapped scan links were not refused by the trace"; exit 1; }
	@echo "scan shift refused every bad input"
