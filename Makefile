include flow/settings.mk
include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk

export

BUILD := build
STAMPS := $(BUILD)/stamps
REPORT_DIR := $(BUILD)/reports
NETLIST := $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN_NAME).odb
FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN_NAME).def
PDN_DB := $(BUILD)/pdn/$(DESIGN_NAME).odb
PLACE_DB := $(BUILD)/place/$(DESIGN_NAME).odb
PLACE_DEF := $(BUILD)/place/$(DESIGN_NAME).def
PICTURE := doc/images/placement.png

# build may be a link into /var/cache, whose folder a new machine lacks.
$(shell mkdir -p "$$(readlink -m $(BUILD))")

.PHONY: synth floorplan pdn place reports picture check-floorplan \
        check-floorplan-selftest tool-versions clean FORCE \
        ci model signoff-function early

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DEF) $(REPORT_DIR)/place_timing.txt

# STAMPS
# A stamp holds the sha256 of a stage's input files and settings, and is
# rewritten only when that sum changes, so a stage reruns on content alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); printf '%s\n' $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

LAYOUT_LIBS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES)

$(STAMPS)/synth.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_FILE) $(SYNTHESIS_SCRIPT) $(SLOW_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),\
	  "$(PARAMETERS)" "$(DONT_USE_CELLS)" "$(SYNTH_EFFORT)" "$(SYNTH_BLACKBOXES)" "$(SYNTH_KEEP_MODULES)")

$(STAMPS)/floorplan.sha256: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(SDC_FILE) flow/open.tcl flow/floorplan.tcl flow/scan_swap.tcl $(LAYOUT_LIBS),\
	  "$(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_HALO) $(SRAM_CHANNEL)" \
	  "$(ECO_KEEPOUT_DEPTH) $(BUS_PIN_TRACKS) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL)" \
	  "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(TAP_CELL) $(TAP_DISTANCE) $(SCAN_FLOP) $(SCAN_CELL)")

$(STAMPS)/pdn.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$(FLOORPLAN_DB) flow/open.tcl flow/pdn.tcl $(LAYOUT_LIBS),"")

$(STAMPS)/place.sha256: $(PDN_DB) FORCE
	$(call stamp,$@,$(PDN_DB) $(SDC_FILE) flow/open.tcl flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_LIBS),\
	  "$(PLACE_DENSITY) $(BUS_STAGE_DEPTH) $(SCAN_CHAINS) $(SCAN_CELL)")

# SYNTHESIS
$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D) $(REPORT_DIR)
	LIB_FILES="$(SLOW_LIB_FILES)" LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	TOP=$(DESIGN_NAME) DONT_USE="$(DONT_USE_CELLS)" EFFORT=$(SYNTH_EFFORT) \
	BLACKBOXES="$(SYNTH_BLACKBOXES)" KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	$(RUN_SYNTHESIS) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	python3 scripts/count_cells.py $(NETLIST) $(SC_LEF) $(ADDITIONAL_LEFS) > $(REPORT_DIR)/synth_units.txt

# LAYOUT
$(FLOORPLAN_DB) $(FLOORPLAN_DEF) &: $(STAMPS)/floorplan.sha256
	@mkdir -p $(@D) $(REPORT_DIR)
	OUTPUT_DB=$(FLOORPLAN_DB) OUTPUT_DEF=$(FLOORPLAN_DEF) $(RUN_LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

$(PDN_DB): $(STAMPS)/pdn.sha256
	@mkdir -p $(@D)
	INPUT_DB=$(FLOORPLAN_DB) OUTPUT_DB=$@ $(RUN_LAYOUT) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

$(PLACE_DB) $(PLACE_DEF) &: $(STAMPS)/place.sha256
	@mkdir -p $(@D)
	INPUT_DB=$(PDN_DB) OUTPUT_DB=$(PLACE_DB) OUTPUT_DEF=$(PLACE_DEF) $(RUN_LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }

$(STAMPS)/reports.sha256: $(PLACE_DB) FORCE
	$(call stamp,$@,$(PLACE_DB) $(SDC_FILE) flow/open.tcl flow/report_timing.tcl flow/report_ports.tcl,"")

# REPORTS
$(REPORT_DIR)/place_timing.txt: $(STAMPS)/reports.sha256
	STAGE=place INPUT_DB=$(PLACE_DB) $(RUN_LAYOUT) flow/report_timing.tcl > $(BUILD)/place/report_timing.log 2>&1
	STAGE=place INPUT_DB=$(PLACE_DB) $(RUN_LAYOUT) flow/report_ports.tcl > $(BUILD)/place/report_ports.log 2>&1

reports: $(REPORT_DIR)/place_timing.txt

picture: $(PLACE_DEF)
	@mkdir -p $(dir $(PICTURE))
	PICTURE_DEF=$(PLACE_DEF) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/place/picture.log 2>&1

# CHECKS
check-floorplan: $(PLACE_DEF) $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --settings flow/settings.mk

# The bad floorplan must be refused on its outline, a macro in the bus band,
# a pin on M8 and the missing chains.
check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan/bad.def \
	     --lef $(ADDITIONAL_LEFS) --settings tests/cases/bad_floorplan/settings.mk \
	     > $(BUILD)/bad_floorplan.log 2>&1; then \
	   echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	 fi
	@for item in "FAIL  die" "FAIL  no macro in the bus band" "FAIL  shapes and pins on M1 to M7" \
	             "FAIL  every chain runs"; do \
	   grep -q "$$item" $(BUILD)/bad_floorplan.log || { echo "not refused: $$item"; exit 1; }; \
	 done
	@echo "bad floorplan refused: $$(grep -c '^FAIL' $(BUILD)/bad_floorplan.log) failures"

# MODEL
# The self-test must pass, and must fail when every update is applied backwards.
model:
	python3 model/muleta_model.py selftest
	@mkdir -p $(BUILD)
	@if python3 model/muleta_model.py selftest --reverse-step > $(BUILD)/model_reverse.log 2>&1; then \
	   echo "the model's self-test passed a reversed update"; exit 1; \
	 fi
	@grep -q "MODEL FAIL" $(BUILD)/model_reverse.log
	@echo "reversed update refused"

# SIGN-OFF
SIGNOFF_CONFIG := signoff/muleta_dpd.toml

# The function checks need only the sources; open items of signoff/pending
# leave the verdict OPEN, which passes.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(STAMPS) $(REPORT_DIR)

FORCE:
