# RANDOM START
# The bench's reset and workload runs from random power-up states of the
# design, in the team simulator: clock gates that stayed shut through a
# synchronous reset would leave state behind and fail them.
RANDOM_START_SEEDS ?= 1 2 3
RANDOM_START_TESTS ?= reset workload
SIM_FILES = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/macros/*.sv)) \
            tb/tb_axil_master.sv tb/tb_symbol_source.sv tb/tb_symbol_sink.sv tb/muleta_dpd_tb.sv

.PHONY: random-start

random-start:
	@mkdir -p $(BUILD)/random_start
	@printf '%s\n' $(SIM_FILES) > $(BUILD)/random_start/files.f
	@status=0; \
	for seed in $(RANDOM_START_SEEDS); do \
	  for test in $(RANDOM_START_TESTS); do \
	    log=$(BUILD)/random_start/$$test.$$seed.log; \
	    $(RUN_SIMULATION) -f $(BUILD)/random_start/files.f --top muleta_dpd_tb --seed $$seed \
	      --two-state=random:$$seed --two-state-module muleta_dpd --build-threads 4 \
	      +test=$$test +period_ns=0.6667 > $$log 2>&1; \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "PASS  $$test from random start $$seed"; \
	    else echo "FAIL  $$test from random start $$seed (see $$log)"; status=1; fi; \
	  done; \
	done; \
	exit $$status
