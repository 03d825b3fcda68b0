include flow/settings.mk
include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include tools/four_state.mk
include tools/scan_shift.mk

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
CTS_DB := $(BUILD)/cts/$(DESIGN_NAME).odb
CTS_DEF := $(BUILD)/cts/$(DESIGN_NAME).def
GRT_DB := $(BUILD)/grt/$(DESIGN_NAME).odb
ROUTE_DB := $(BUILD)/route/$(DESIGN_NAME).odb
ROUTE_DEF := $(BUILD)/route/$(DESIGN_NAME).def
FINAL_DB := $(BUILD)/final/$(DESIGN_NAME).odb
FINAL_DEF := $(BUILD)/final/$(DESIGN_NAME).def
GDS := $(BUILD)/final/$(DESIGN_NAME).gds
# The final layout's wires by the open extraction, which the final reports read.
FINAL_SPEF := $(BUILD)/final/$(DESIGN_NAME)_open.spef
PICTURE := doc/images/placement.png

# build may be a link into /var/cache, whose folder a new machine lacks.
$(shell mkdir -p "$$(readlink -m $(BUILD))")

.PHONY: synth floorplan pdn place cts grt route final gds views netlist reports check-route check-route-selftest ir-rank \
        power-sources check-power-sources picture layout-picture grid-picture check-floorplan \
        check-floorplan-selftest tool-versions clean FORCE \
        ci model signoff-function early signoff signoff-modes crossing

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DEF) $(REPORT_DIR)/place_timing.txt
cts: $(CTS_DEF) $(REPORT_DIR)/cts_timing.txt
grt: $(GRT_DB) $(REPORT_DIR)/grt_timing.txt
route: $(ROUTE_DEF) $(REPORT_DIR)/route_timing.txt
final: $(FINAL_DEF) $(REPORT_DIR)/final_timing.txt
gds: $(GDS)

# STAMPS
# A stamp holds the sha256 of a stage's input files and settings, and is
# rewritten only when that sum changes, so a stage reruns on content alone.
# Each make writes its own temporary file, so runs side by side (CI starts
# the early sign-off beside the flow) never share one.
define stamp
	@mkdir -p $(STAMPS)
	@new=$(1).new.$$$$; { sha256sum $(2); printf '%s\n' $(3); } | sha256sum > $$new; \
	 if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# The open layout tool, for the extraction that sign-off's matches
# (flow/extract_open.tcl).
RUN_OPEN_LAYOUT = $(PINNED) openroad -no_splash -threads $(THREADS) -exit

LAYOUT_OPEN := flow/open.tcl flow/eco_budgets.tcl $(LAYOUT_HOOK)
LAYOUT_LIBS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES)

$(STAMPS)/synth.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_FILE) $(SYNTHESIS_SCRIPT) $(SYNTH_LIB_FILES) $(TECH_LEF) $(SYNTH_SC_LEF) $(ADDITIONAL_LEFS),\
	  "$(PARAMETERS)" "$(DONT_USE_CELLS)" "$(SYNTH_EFFORT)" "$(SYNTH_BLACKBOXES)" "$(SYNTH_KEEP_MODULES)")

$(STAMPS)/floorplan.sha256: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(SDC_FILE) $(LAYOUT_OPEN) flow/floorplan.tcl flow/scan_swap.tcl $(LAYOUT_LIBS),\
	  "$(CORE_UTILIZATION) $(UTILIZATION_TOLERANCE) $(ASPECT_RATIO) $(CORE_MARGIN) $(CORE_WIDTH) $(CORE_HEIGHT) $(MACRO_HALO) $(SRAM_CHANNEL)" \
	  "$(ECO_KEEPOUT_DEPTH) $(BUS_PIN_TRACKS) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL)" \
	  "$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(TAP_CELL) $(TAP_DISTANCE) $(SCAN_FLOP) $(SCAN_CELL) $(BUS_STAGE_DEPTH)")

$(STAMPS)/pdn.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$(FLOORPLAN_DB) $(LAYOUT_OPEN) flow/pdn.tcl flow/pdn_cuts.tcl $(LAYOUT_LIBS),"")

$(STAMPS)/place.sha256: $(PDN_DB) FORCE
	$(call stamp,$@,$(PDN_DB) $(SDC_FILE) $(LAYOUT_OPEN) flow/place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/fences.tcl $(LAYOUT_LIBS),\
	  "$(PLACE_DENSITY) $(BUS_STAGE_DEPTH) $(SCAN_CHAINS) $(SCAN_CELL) $(SETUP_MARGIN)" \
	  "$(LAYOUT_HOOK) $(LAYOUT_EFFORT)")

# SYNTHESIS
$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D) $(REPORT_DIR)
	LIB_FILES="$(SYNTH_LIB_FILES)" LEF_FILES="$(TECH_LEF) $(SYNTH_SC_LEF) $(ADDITIONAL_LEFS)" \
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

$(STAMPS)/cts.sha256: $(PLACE_DB) FORCE
	$(call stamp,$@,$(PLACE_DB) $(SDC_FILE) $(LAYOUT_OPEN) flow/cts.tcl flow/fences.tcl $(LAYOUT_LIBS),\
	  "$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SLEW) $(CTS_DELAY_BUFFER)" \
	  "$(CTS_BALANCE_TOLERANCE) $(SETUP_MARGIN) $(HOLD_MARGIN) $(LAYOUT_EFFORT)")

$(STAMPS)/grt.sha256: $(CTS_DB) FORCE
	$(call stamp,$@,$(CTS_DB) $(SDC_FILE) $(LAYOUT_OPEN) flow/grt.tcl flow/fences.tcl $(LAYOUT_LIBS),\
	  "$(ROUTING_LAYER_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(LAYOUT_EFFORT)")

$(STAMPS)/route.sha256: $(GRT_DB) FORCE
	$(call stamp,$@,$(GRT_DB) $(SDC_FILE) $(LAYOUT_OPEN) flow/route.tcl $(LAYOUT_LIBS),"$(FILL_CELLS)")

$(STAMPS)/reports.sha256: $(PLACE_DB) FORCE
	$(call stamp,$@,$(PLACE_DB) $(SDC_FILE) $(LAYOUT_OPEN) flow/report_timing.tcl flow/report_ports.tcl,"")

$(STAMPS)/cts_reports.sha256: $(CTS_DB) FORCE
	$(call stamp,$@,$(CTS_DB) $(SDC_FILE) $(LAYOUT_OPEN) flow/report_timing.tcl flow/report_ports.tcl,"")

$(STAMPS)/grt_reports.sha256: $(GRT_DB) FORCE
	$(call stamp,$@,$(GRT_DB) $(SDC_FILE) $(LAYOUT_OPEN) flow/report_timing.tcl flow/report_ports.tcl,"")

$(STAMPS)/final.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$@,$(ROUTE_DB) $(SDC_FILE) $(LAYOUT_OPEN) $(LAYOUT_ECO_HOOK) flow/eco.tcl flow/eco_clock.tcl flow/eco_hold.tcl flow/extraction.tcl flow/export_def.tcl flow/extract_open.tcl flow/fill.tcl flow/fences.tcl $(SHIFT_SDC_FILE) $(RCX_RULES) $(LAYOUT_LIBS) $(FAST_LIB_FILES),\
	  "$(FILL_CELLS) $(SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MAX_SKEW) $(LAYOUT_EFFORT)" \
	  "$(ECO_HOLD_BUFFER) $(ECO_HOLD_STEP) $(ECO_CLOCK_OFFSET) $(ECO_CLOCK_REACH)")

$(STAMPS)/final_reports.sha256: $(FINAL_DB) FORCE
	$(call stamp,$@,$(FINAL_DB) $(FINAL_DEF) $(SDC_FILE) $(SHIFT_SDC_FILE) $(LAYOUT_OPEN) flow/report_timing.tcl flow/report_ports.tcl $(RCX_RULES) flow/extraction.tcl flow/extract_open.tcl $(FAST_LIB_FILES),"")

$(STAMPS)/route_reports.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$@,$(ROUTE_DB) $(SDC_FILE) $(LAYOUT_OPEN) flow/report_timing.tcl flow/report_ports.tcl $(RCX_RULES) flow/extraction.tcl,"")

# CLOCK TREES AND ROUTING
$(CTS_DB) $(CTS_DEF) &: $(STAMPS)/cts.sha256
	@mkdir -p $(@D) $(REPORT_DIR)
	INPUT_DB=$(PLACE_DB) OUTPUT_DB=$(CTS_DB) OUTPUT_DEF=$(CTS_DEF) $(RUN_LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }

$(GRT_DB): $(STAMPS)/grt.sha256
	@mkdir -p $(@D) $(REPORT_DIR)
	INPUT_DB=$(CTS_DB) OUTPUT_DB=$@ $(RUN_LAYOUT) flow/grt.tcl > $(@D)/grt.log 2>&1 || { tail -20 $(@D)/grt.log; exit 1; }

$(ROUTE_DB) $(ROUTE_DEF) &: $(STAMPS)/route.sha256
	@mkdir -p $(@D) $(REPORT_DIR)
	INPUT_DB=$(GRT_DB) OUTPUT_DB=$(ROUTE_DB) OUTPUT_DEF=$(ROUTE_DEF) $(RUN_LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

# REPORTS
$(REPORT_DIR)/place_timing.txt: $(STAMPS)/reports.sha256
	STAGE=place INPUT_DB=$(PLACE_DB) $(RUN_LAYOUT) flow/report_timing.tcl > $(BUILD)/place/report_timing.log 2>&1
	STAGE=place INPUT_DB=$(PLACE_DB) $(RUN_LAYOUT) flow/report_ports.tcl > $(BUILD)/place/report_ports.log 2>&1

$(REPORT_DIR)/cts_timing.txt: $(STAMPS)/cts_reports.sha256
	STAGE=cts CLOCKS_PROPAGATED=1 INPUT_DB=$(CTS_DB) $(RUN_LAYOUT) flow/report_timing.tcl > $(BUILD)/cts/report_timing.log 2>&1
	STAGE=cts CLOCKS_PROPAGATED=1 INPUT_DB=$(CTS_DB) $(RUN_LAYOUT) flow/report_ports.tcl > $(BUILD)/cts/report_ports.log 2>&1

$(REPORT_DIR)/grt_timing.txt: $(STAMPS)/grt_reports.sha256
	STAGE=grt CLOCKS_PROPAGATED=1 PARASITICS=global_routing INPUT_DB=$(GRT_DB) $(RUN_LAYOUT) flow/report_timing.tcl > $(BUILD)/grt/report_timing.log 2>&1
	STAGE=grt CLOCKS_PROPAGATED=1 PARASITICS=global_routing INPUT_DB=$(GRT_DB) $(RUN_LAYOUT) flow/report_ports.tcl > $(BUILD)/grt/report_ports.log 2>&1

# ECO ON THE ROUTED DATABASE
$(FINAL_DB) $(FINAL_DEF) &: $(STAMPS)/final.sha256
	@mkdir -p $(@D) $(REPORT_DIR)
	INPUT_DB=$(ROUTE_DB) OUTPUT_DB=$(@D)/eco.odb $(RUN_LAYOUT) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	INPUT_DB=$(@D)/eco.odb OUTPUT_DB=$(@D)/eco_clock.odb $(RUN_LAYOUT) flow/eco_clock.tcl > $(@D)/eco_clock.log 2>&1 \
	  || { tail -20 $(@D)/eco_clock.log; exit 1; }
	INPUT_DB=$(@D)/eco_clock.odb OUTPUT_DB=$(@D)/eco_hold.odb $(RUN_LAYOUT) flow/eco_hold.tcl > $(@D)/eco_hold.log 2>&1 \
	  || { tail -20 $(@D)/eco_hold.log; exit 1; }
	SDC_FILE=$(SHIFT_SDC_FILE) INPUT_DB=$(@D)/eco_hold.odb OUTPUT_DB=$(@D)/eco_shift.odb $(RUN_LAYOUT) flow/eco_hold.tcl \
	  > $(@D)/eco_shift.log 2>&1 || { tail -20 $(@D)/eco_shift.log; exit 1; }
	INPUT_DB=$(@D)/eco_shift.odb OUTPUT_DEF=$(@D)/eco_shift.def $(RUN_LAYOUT) flow/export_def.tcl > $(@D)/export.log 2>&1 \
	  || { tail -20 $(@D)/export.log; exit 1; }
	INPUT_DEF=$(@D)/eco_shift.def OUTPUT_SPEF=$(@D)/eco_shift_open.spef $(RUN_OPEN_LAYOUT) flow/extract_open.tcl \
	  > $(@D)/extract_open.log 2>&1 || { tail -20 $(@D)/extract_open.log; exit 1; }
	SPEF_IN=$(@D)/eco_shift_open.spef INPUT_DB=$(@D)/eco_shift.odb OUTPUT_DB=$(@D)/eco_open.odb $(RUN_LAYOUT) flow/eco_hold.tcl \
	  > $(@D)/eco_open.log 2>&1 || { tail -20 $(@D)/eco_open.log; exit 1; }
	INPUT_DB=$(@D)/eco_open.odb OUTPUT_DB=$(FINAL_DB) OUTPUT_DEF=$(FINAL_DEF) $(RUN_LAYOUT) flow/fill.tcl > $(@D)/fill.log 2>&1 \
	  || { tail -20 $(@D)/fill.log; exit 1; }

$(REPORT_DIR)/final_timing.txt: $(STAMPS)/final_reports.sha256
	INPUT_DEF=$(FINAL_DEF) OUTPUT_SPEF=$(FINAL_SPEF) $(RUN_OPEN_LAYOUT) flow/extract_open.tcl > $(BUILD)/final/extract_final.log 2>&1 \
	  || { tail -20 $(BUILD)/final/extract_final.log; exit 1; }
	SPEF_IN=$(FINAL_SPEF) STAGE=final CLOCKS_PROPAGATED=1 PARASITICS=extraction INPUT_DB=$(FINAL_DB) $(RUN_LAYOUT) flow/report_timing.tcl > $(BUILD)/final/report_timing.log 2>&1
	SPEF_IN=$(FINAL_SPEF) STAGE=final CLOCKS_PROPAGATED=1 PARASITICS=extraction INPUT_DB=$(FINAL_DB) $(RUN_LAYOUT) flow/report_ports.tcl > $(BUILD)/final/report_ports.log 2>&1
	SPEF_IN=$(FINAL_SPEF) STAGE=final_corners FAST_CORNER=1 CLOCKS_PROPAGATED=1 PARASITICS=extraction INPUT_DB=$(FINAL_DB) $(RUN_LAYOUT) flow/report_timing.tcl \
	  > $(BUILD)/final/report_corners.log 2>&1
	SPEF_IN=$(FINAL_SPEF) STAGE=final_shift SDC_FILE=$(SHIFT_SDC_FILE) FAST_CORNER=1 CLOCKS_PROPAGATED=1 PARASITICS=extraction INPUT_DB=$(FINAL_DB) \
	  $(RUN_LAYOUT) flow/report_timing.tcl > $(BUILD)/final/report_shift.log 2>&1

# GDS
# The final DEF streamed with the cells' layouts. The SRAMs have no layout
# in the kit and stay empty cells.
$(GDS): $(FINAL_DEF) flow/gds.py
	python3 flow/gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(SC_GDS) --empty $(MACROS) \
	  --output $@ > $(BUILD)/final/gds.log 2>&1 || { tail -5 $(BUILD)/final/gds.log; exit 1; }

# HAND-OFF VIEWS
# Liberty at each corner, each written in a session of its own, and the LEF
# abstract, the constraints as read and the SPEF of the final layout. With
# the GDS and the final netlist they are the block's hand-off.
VIEW_DIR := $(BUILD)/views
views: $(VIEW_DIR)/$(DESIGN_NAME)_fast.lib $(GDS) $(BUILD)/final/$(DESIGN_NAME).v

$(STAMPS)/views.sha256: $(FINAL_DB) $(REPORT_DIR)/final_timing.txt FORCE
	$(call stamp,$@,$(FINAL_DB) $(FINAL_SPEF) $(SDC_FILE) flow/views.tcl $(SLOW_LIB_FILES) $(FAST_LIB_FILES),"")

$(VIEW_DIR)/$(DESIGN_NAME)_fast.lib: $(STAMPS)/views.sha256
	@mkdir -p $(VIEW_DIR)
	VIEW_CORNER=slow VIEW_LIB_FILES="$(SLOW_LIB_FILES)" VIEW_DIR=$(VIEW_DIR) SPEF_IN=$(FINAL_SPEF) INPUT_DB=$(FINAL_DB) \
	  $(RUN_LAYOUT) flow/views.tcl > $(VIEW_DIR)/slow.log 2>&1 || { tail -20 $(VIEW_DIR)/slow.log; exit 1; }
	VIEW_CORNER=fast VIEW_LIB_FILES="$(FAST_LIB_FILES)" VIEW_DIR=$(VIEW_DIR) SPEF_IN=$(FINAL_SPEF) INPUT_DB=$(FINAL_DB) \
	  $(RUN_LAYOUT) flow/views.tcl > $(VIEW_DIR)/fast.log 2>&1 || { tail -20 $(VIEW_DIR)/fast.log; exit 1; }

# POWER SOURCES
# The top level's M8 straps land on the block's M7 stripes. Their pitch and
# offset are the integration notes', and the points go to sign-off.
POWER_PITCH := 21.6
POWER_OFFSET := 5.4
POWER_SOURCES := signoff/muleta_dpd.power.toml

power-sources: $(PLACE_DEF)
	python3 scripts/power_sources.py --def $(PLACE_DEF) --pitch $(POWER_PITCH) --offset $(POWER_OFFSET) \
	  --output $(POWER_SOURCES)

# The committed points must be those of the current grid.
check-power-sources: $(PLACE_DEF)
	python3 scripts/power_sources.py --def $(PLACE_DEF) --pitch $(POWER_PITCH) --offset $(POWER_OFFSET) \
	  --output $(BUILD)/power_sources.toml
	cmp $(BUILD)/power_sources.toml $(POWER_SOURCES)

# STATIC DROP ESTIMATE
# The layout tool's own drop analysis of the final database, to rank grids
# (flow/ir_rank.tcl); sign-off's ir check is the verdict. A grid variant:
# make ir-rank GRID_SCRIPT=FILE IR_OUT=DIR
SUPPLY_VOLTAGE := 0.63
IR_ACTIVITY ?= 0.03
IR_OUT ?= $(BUILD)/ir_rank
ir-rank: $(FINAL_DB)
	INPUT_DB=$(FINAL_DB) IR_OUT=$(IR_OUT) $(RUN_LAYOUT) flow/ir_rank.tcl > $(IR_OUT).log 2>&1 || { tail -20 $(IR_OUT).log; exit 1; }
	grep -E "feed points|SRAM power|Worstcase IR drop|Percentage drop" $(IR_OUT).log

# NETLISTS
# The netlist of a saved stage, for simulation: make netlist STAGE=route
STAGE ?= place
netlist: $(BUILD)/$(STAGE)/$(DESIGN_NAME).v
$(BUILD)/%/$(DESIGN_NAME).v: $(BUILD)/%/$(DESIGN_NAME).odb flow/write_netlist.tcl
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(RUN_LAYOUT) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

$(REPORT_DIR)/route_timing.txt: $(STAMPS)/route_reports.sha256
	STAGE=route CLOCKS_PROPAGATED=1 PARASITICS=extraction INPUT_DB=$(ROUTE_DB) $(RUN_LAYOUT) flow/report_timing.tcl > $(BUILD)/route/report_timing.log 2>&1
	STAGE=route CLOCKS_PROPAGATED=1 PARASITICS=extraction INPUT_DB=$(ROUTE_DB) $(RUN_LAYOUT) flow/report_ports.tcl > $(BUILD)/route/report_ports.log 2>&1

reports: $(REPORT_DIR)/place_timing.txt

# The skew between the clk and axi_clk pins that the crossings between them
# cover, one corner a session on the final layout's wires.
crossing: $(REPORT_DIR)/final_crossing.txt

$(REPORT_DIR)/final_crossing.txt: $(REPORT_DIR)/final_timing.txt flow/report_crossing.tcl
	@rm -f $@.new
	for corner in SS TT FF; do \
	  CORNER=$$corner SPEF_IN=$(FINAL_SPEF) INPUT_DB=$(FINAL_DB) $(RUN_LAYOUT) flow/report_crossing.tcl \
	    > $(BUILD)/final/crossing_$$corner.log 2>&1 || { tail -5 $(BUILD)/final/crossing_$$corner.log; exit 1; }; \
	  grep -E '^'$$corner' ' $(BUILD)/final/crossing_$$corner.log >> $@.new; \
	done
	mv $@.new $@

layout-picture: $(FINAL_DEF)
	@mkdir -p doc/images
	PICTURE_DEF=$(FINAL_DEF) PICTURE=doc/images/layout.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

# The supply straps over engine 3's east SRAM column.
grid-picture: $(FINAL_DEF)
	@mkdir -p doc/images
	PICTURE_DEF=$(FINAL_DEF) PICTURE=doc/images/sram_column_grid.png PICTURE_GRID=1 \
	  PICTURE_AREA="396 105 450 140" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/final/grid_picture.log 2>&1

picture: $(PLACE_DEF)
	@mkdir -p $(dir $(PICTURE))
	PICTURE_DEF=$(PLACE_DEF) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/place/picture.log 2>&1

# CHECKS
# CHECK_DEF is the placed DEF, or the final one after routing.
CHECK_DEF ?= $(PLACE_DEF)
check-floorplan: $(CHECK_DEF) $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --settings flow/settings.mk

# The final layout's router faults and slack at both corners, against
# signoff/pending
check-route: $(FINAL_DEF) $(REPORT_DIR)/final_timing.txt
	python3 scripts/check_route.py --drc $(REPORT_DIR)/final_drc.rpt --timing $(REPORT_DIR)/final_corners_timing.txt \
	  $(REPORT_DIR)/final_shift_timing.txt \
	  --ports $(REPORT_DIR)/final_ports_eco.txt --pending signoff/pending

# A fault, a setup miss, a hold miss and a port miss at the ECO budget that
# the pending list lacks must each fail.
check-route-selftest:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_route.py --drc tests/cases/bad_route/route_drc.rpt \
	     --timing tests/cases/bad_route/route_timing.txt --ports tests/cases/bad_route/ports_eco.txt \
	     --pending tests/cases/bad_route/pending \
	     > $(BUILD)/bad_route.log 2>&1; then \
	   echo "check_route.py passed a bad layout"; exit 1; \
	 fi
	@for item in "FAIL  router faults 1" "FAIL  clk setup slack -12.0" "FAIL  axi_clk hold slack -1.0" \
	             "FAIL  symbol inputs setup slack at the ECO budget -24.0"; do \
	   grep -q "$$item" $(BUILD)/bad_route.log || { echo "not refused: $$item"; exit 1; }; \
	 done
	@echo "bad layout refused: $$(grep -c '^FAIL' $(BUILD)/bad_route.log) failures"

# The bad floorplan must be refused on its outline, a macro in the bus band,
# a pin on M8, the missing chains and its share of SLVT cells.
check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan/bad.def \
	     --lef $(SC_LEF) $(ADDITIONAL_LEFS) --settings tests/cases/bad_floorplan/settings.mk \
	     > $(BUILD)/bad_floorplan.log 2>&1; then \
	   echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	 fi
	@for item in "FAIL  die" "FAIL  no macro in the bus band" "FAIL  shapes and pins on M1 to M7" \
	             "FAIL  every chain runs" "FAIL  SLVT cells 2 of 3"; do \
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
SIGNOFF_CORES ?= 4

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# The early run reads the placed DEF that the flow left, without asking make
# to bring it up to date, since CI starts it beside the later stages.
early:
	@test -f $(PLACE_DEF) || { echo "no placed DEF: run make place first"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# The whole sign-off of the final layout, after the flow to GDS and the
# project's own checks. At full size it needs more than this machine gives
# one level (see the README).
signoff: $(GDS) $(BUILD)/final/$(DESIGN_NAME).v
	$(MAKE) -s check-floorplan CHECK_DEF=$(FINAL_DEF)
	$(MAKE) -s check-route
	$(MAKE) -s scan-shift SCAN_NETLIST=$(BUILD)/final/$(DESIGN_NAME).v
	$(MAKE) -s four-state
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/whole
	$(MAKE) -s final eco-revision
	signoff run signoff/muleta_dpd_eco.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco_revision

# The timing checks, one process a mode side by side, each on a copy of the
# configuration that keeps that mode alone (SIGNOFF_CONFIG names the base or
# the second revision). Partial runs, no sign-off: they measure these checks
# on a layout where the whole run does not fit the machine (pending row
# whole_signoff).
MODE_CHECKS := timing
MODES := func shift
MODE_STEM = $(notdir $(basename $(SIGNOFF_CONFIG)))
signoff-modes: $(GDS) $(BUILD)/final/$(DESIGN_NAME).v
	@mkdir -p $(BUILD)/signoff-config
	@for mode in $(MODES); do \
	  python3 scripts/signoff_mode_config.py $(SIGNOFF_CONFIG) $$mode $(BUILD)/signoff-config/$(MODE_STEM).$$mode.toml || exit 1; \
	done
	@pids=; for mode in $(MODES); do \
	  signoff run $(BUILD)/signoff-config/$(MODE_STEM).$$mode.toml --only $(MODE_CHECKS) -j 2 \
	    --out $(BUILD)/signoff/$(MODE_STEM)_$$mode > $(BUILD)/signoff-config/$(MODE_STEM).$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(MODES); do echo "== $$mode"; cat $(BUILD)/signoff-config/$(MODE_STEM).$$mode.log; done; exit $$status

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts $(BUILD)/grt \
	  $(BUILD)/route $(BUILD)/final $(STAMPS) $(REPORT_DIR)

FORCE:

# The second revision: the symbol output moved by an ECO on the final layout.
include flow/eco_revision.mk
