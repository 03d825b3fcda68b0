# EQUIVALENCE
# The whole design gave no answer within 15 minutes, so the proof is split.
# Each unit is proved alone and is a box in the links above it, and the layout
# link pairs the registers of the synthesized and the placed netlist.
# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so every job runs in the real folder with its inputs in in/ below it.

# The Makefile includes this file before it sets BUILD, NETLIST and PLACE_DB,
# so their paths are spelled out here for the rules below.
EQUIV_DIR := build/equiv
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_NETLIST ?= build/synth/$(DESIGN_NAME).v
# The layout link proves the flow's last netlist, the routed one after the ECO.
EQUIV_PLACE_DB ?= build/final/$(DESIGN_NAME).odb
EQUIV_WALL ?= 900
EQUIV_MEMORY ?= 16
EQUIV_RESET_CYCLES ?= 1

EQUIV_UNITS := dpd_primer dpd_response dpd_engine
EQUIV_LINKS := $(EQUIV_UNITS) top layout
EQUIV_REF_DIR := $(EQUIV_DIR)/ref
EQUIV_PLACED := $(EQUIV_DIR)/place/$(DESIGN_NAME).v
EQUIV_BAD := $(EQUIV_DIR)/bad

# Boxes of each link, in the reference and in the netlist
EQUIV_BOXES_dpd_primer :=
EQUIV_BOXES_dpd_response :=
EQUIV_BOXES_dpd_engine := dpd_primer dpd_response
EQUIV_BOXES_top := dpd_engine

EQUIV_JOB = python3 tools/equiv_job.py --lib $(SLOW_LIB_FILES) --threads $(THREADS) \
            --wall $(EQUIV_WALL) --memory $(EQUIV_MEMORY) --name result
EQUIV_STRIP = python3 tools/equiv_strip.py
EQUIV_REF = $(PINNED) $(SYNTHESIS_TOOL) ref $(addprefix --lib ,$(SLOW_LIB_FILES)) --threads $(THREADS)

.PHONY: equiv equiv-selftest

# REFERENCES
$(EQUIV_REF_DIR)/%.v: $(EQUIV_RTL_FILES)
	@mkdir -p $(@D)
	$(EQUIV_REF) --top $* $(addprefix --blackbox ,$(EQUIV_BOXES_$*)) \
	  --findings $@.findings -o $@ $(EQUIV_RTL_FILES) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# The scan outputs are tied off in the RTL and driven by the chains in layout.
$(EQUIV_REF_DIR)/top.v: $(EQUIV_RTL_FILES)
	@mkdir -p $(@D)
	$(EQUIV_REF) --top $(DESIGN_NAME) $(addprefix -G ,$(PARAMETERS)) $(addprefix --blackbox ,$(EQUIV_BOXES_top)) \
	  --remove-port scan_out --findings $@.findings -o $@ $(EQUIV_RTL_FILES) > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# PLACED NETLIST
$(EQUIV_PLACED): $(EQUIV_PLACE_DB) tools/equiv_netlist.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(EQUIV_PLACE_DB) OUTPUT_NETLIST=$@ $(RUN_LAYOUT) tools/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

# RUN
# $(call equiv_run,FOLDER) leaves the exit code in FOLDER/exit_code and
# never fails itself, so every link runs.
define equiv_run
	cd "$$(realpath $(1))" && { /usr/bin/time -v $(PINNED) $(RUN_EQUIVALENCE) job.yaml > run.out 2> time.txt; \
	  echo $$? > exit_code; }
	@grep -h "Verdict" $(1)/run.out | sed 's/.*Verdict/Verdict/' | cut -c1-240
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1]))["resources"]; \
	  print("wall %.0f s, cpu %.0f s, peak %s MB" % (r["wall_s"], r["cpu_s"], r["peak_rss_mb"]))' $(1)/result.json
	@echo "$(notdir $(1)): exit code $$(cat $(1)/exit_code)"
endef

# UNITS
# rst lasts as long as rst_n was low, and rst_n may be low for a single cycle,
# so the units and the top are proved from one reset tick.
$(EQUIV_DIR)/dpd_%/exit_code: $(EQUIV_REF_DIR)/dpd_%.v $(EQUIV_NETLIST) tools/equiv_job.py tools/equiv_strip.py
	@rm -rf $(@D) && mkdir -p $(@D)/in
	cp $< $(@D)/in/ref.v
	cp $<.boxes $(@D)/in/ref.v.boxes
	$(EQUIV_STRIP) --top dpd_$* $(addprefix --drop-module ,$(EQUIV_BOXES_dpd_$*)) $(EQUIV_NETLIST) $(@D)/in/net.v
	$(EQUIV_JOB) --golden in/ref.v in/ref.v.boxes --candidate in/net.v in/ref.v.boxes \
	  --top dpd_$* --clock clk --reset rst=1 --reset-cycles $(EQUIV_RESET_CYCLES) --findings $<.findings -o $(@D)/job.yaml
	$(call equiv_run,$(@D))

# TOP
$(EQUIV_DIR)/top/exit_code: $(EQUIV_REF_DIR)/top.v $(EQUIV_NETLIST) tools/equiv_job.py tools/equiv_strip.py
	@rm -rf $(@D) && mkdir -p $(@D)/in
	cp $< $(@D)/in/ref.v
	cp $<.boxes $(@D)/in/ref.v.boxes
	$(EQUIV_STRIP) --top $(DESIGN_NAME) --port scan_out $(addprefix --drop-module ,$(EQUIV_UNITS)) \
	  $(EQUIV_NETLIST) $(@D)/in/net.v
	$(EQUIV_JOB) --golden in/ref.v in/ref.v.boxes --candidate in/net.v in/ref.v.boxes \
	  --top $(DESIGN_NAME) --clock clk axi_clk --constant scan_en=0 --reset rst_n=0 axi_rst_n=0 --reset-cycles $(EQUIV_RESET_CYCLES) \
	  --findings $<.findings -o $(@D)/job.yaml
	$(call equiv_run,$(@D))

# LAYOUT
# scan_en holds the scan flops in function, and the chain ends come off both
# netlists.
# $(call equiv_layout_job,FOLDER,PLACED)
define equiv_layout_job
	@rm -rf $(1) && mkdir -p $(1)/in
	$(EQUIV_STRIP) --top $(DESIGN_NAME) --port scan_out $(EQUIV_NETLIST) $(1)/in/synth.v
	$(EQUIV_STRIP) --top $(DESIGN_NAME) --port scan_out $(2) $(1)/in/net.v
	$(EQUIV_JOB) --golden in/synth.v --candidate in/net.v --netlist-golden --mode strict \
	  --top $(DESIGN_NAME) --clock clk axi_clk --constant scan_en=0 -o $(1)/job.yaml
endef

$(EQUIV_DIR)/layout/exit_code: $(EQUIV_PLACED) $(EQUIV_NETLIST) tools/equiv_job.py tools/equiv_strip.py
	$(call equiv_layout_job,$(@D),$(EQUIV_PLACED))
	$(call equiv_run,$(@D))

equiv: $(foreach link,$(EQUIV_LINKS),$(EQUIV_DIR)/$(link)/exit_code)
	@status=0; for link in $(EQUIV_LINKS); do \
	   code=$$(cat $(EQUIV_DIR)/$$link/exit_code); echo "equivalence $$link: exit $$code"; \
	   test "$$code" = 0 || status=1; \
	 done; \
	 test $$status = 0 || { echo "equivalence: FAILED"; exit 1; }; \
	 echo "equivalence: final netlist equals the RTL"

# SELF-TEST
# One inverter of the third engine becomes a buffer in a copy of the placed
# netlist, and the layout link must find it (exit 1). No answer (exit 2)
# fails the self-test too.
equiv-selftest: $(EQUIV_PLACED) $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_BAD)
	python3 tools/equiv_mutate.py --instance-prefix 'gen_engine[2].u_engine/' $(EQUIV_PLACED) $(EQUIV_BAD)/$(DESIGN_NAME).v
	$(call equiv_layout_job,$(EQUIV_BAD)/layout,$(EQUIV_BAD)/$(DESIGN_NAME).v)
	$(call equiv_run,$(EQUIV_BAD)/layout)
	@test "$$(cat $(EQUIV_BAD)/layout/exit_code)" = 1 \
	  || { echo "equivalence self-test: the bad netlist was not refused"; exit 1; }
	@echo "equivalence self-test: the bad netlist was refused"
