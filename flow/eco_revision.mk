ifndef FINAL_DB
$(error flow/eco_revision.mk is included before the Makefile's stage variables)
endif

.PHONY: eco-revision eco-picture

# The base is whatever build/final holds. It is not remade from here, so a
# copied base serves as well as a built one (make final first).
ECO_BASE_DB := $(FINAL_DB)
ECO_BASE_DEF := $(FINAL_DEF)
ECO_BASE_SPEF := $(FINAL_SPEF)

ECO_REVISION_DIR := $(BUILD)/eco_revision
ECO_REVISION_REPORTS := $(ECO_REVISION_DIR)/reports
ECO_REVISION_DB := $(ECO_REVISION_DIR)/$(DESIGN_NAME).odb
ECO_REVISION_DEF := $(ECO_REVISION_DIR)/$(DESIGN_NAME).def
ECO_REVISION_GDS := $(ECO_REVISION_DIR)/$(DESIGN_NAME).gds
ECO_REVISION_SPEF := $(ECO_REVISION_DIR)/$(DESIGN_NAME)_open.spef
# Centre of the sym_out_* pins on the south edge, in um: under the channel
# between engine 3's SRAM columns (x 416.4 to 440.7 um), which the sym_out
# slice's cells share.
ECO_SYM_OUT_CENTRE := 428.6
# Setup slack, in ps, that repair of the moved ports aims for beyond their
# budgets, for the gap between the estimated and the extracted new wires.
ECO_REVISION_MARGIN := 10
# Standard cells that the revision may add or move, in percent of the base's.
ECO_REVISION_CELL_LIMIT := 3

ECO_REVISION_SCRIPTS := flow/eco_revision.tcl flow/eco_revision_close.tcl flow/eco_revision_steps.tcl \
                        flow/extraction.tcl flow/extract_open.tcl flow/fences.tcl
ECO_REVISION_REPORT_SCRIPTS := flow/eco_revision_report.tcl flow/report_timing.tcl flow/report_ports.tcl \
                               flow/extraction.tcl flow/extract_open.tcl

eco-revision: $(ECO_REVISION_GDS) $(ECO_REVISION_REPORTS)/eco_revision_timing.txt

$(STAMPS)/eco_revision.sha256: FORCE
	@test -f $(ECO_BASE_DB) -a -f $(ECO_BASE_DEF) -a -f $(ECO_BASE_SPEF) \
	  || { echo "no base layout in $(dir $(ECO_BASE_DB)): make final and its reports first"; exit 1; }
	$(call stamp,$@,$(ECO_BASE_DB) $(ECO_BASE_SPEF) $(SDC_FILE) $(LAYOUT_OPEN) $(ECO_REVISION_SCRIPTS) $(RCX_RULES) $(LAYOUT_LIBS) $(FAST_LIB_FILES),\
	  "$(ECO_SYM_OUT_CENTRE) $(ECO_REVISION_MARGIN) $(ECO_REVISION_CELL_LIMIT) $(PIN_LAYER_VERTICAL) $(FILL_CELLS)" \
	  "$(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER) $(ECO_HOLD_STEP) $(LAYOUT_EFFORT)")

$(STAMPS)/eco_revision_reports.sha256: $(ECO_REVISION_DB) FORCE
	$(call stamp,$@,$(ECO_REVISION_DB) $(ECO_REVISION_DEF) $(SDC_FILE) $(SHIFT_SDC_FILE) $(LAYOUT_OPEN) $(ECO_REVISION_REPORT_SCRIPTS) $(RCX_RULES) $(FAST_LIB_FILES),"")

# LAYOUT
# Pins, port buffers and repair at the slow corner, then hold at both
# corners and fill on the open extraction of the rerouted layout.
$(ECO_REVISION_DB) $(ECO_REVISION_DEF) &: $(STAMPS)/eco_revision.sha256
	@mkdir -p $(ECO_REVISION_REPORTS)
	SPEF_IN=$(ECO_BASE_SPEF) INPUT_DB=$(ECO_BASE_DB) OUTPUT_DB=$(@D)/ports.odb OUTPUT_DEF=$(@D)/ports.def \
	  ECO_REVISION_STATE=$(@D)/base_state.txt REPORT_DIR=$(ECO_REVISION_REPORTS) $(RUN_LAYOUT) flow/eco_revision.tcl \
	  > $(@D)/ports.log 2>&1 || { tail -20 $(@D)/ports.log; exit 1; }
	INPUT_DEF=$(@D)/ports.def OUTPUT_SPEF=$(@D)/ports_open.spef $(RUN_OPEN_LAYOUT) flow/extract_open.tcl \
	  > $(@D)/extract_ports.log 2>&1 || { tail -20 $(@D)/extract_ports.log; exit 1; }
	SPEF_IN=$(@D)/ports_open.spef INPUT_DB=$(@D)/ports.odb OUTPUT_DB=$(ECO_REVISION_DB) OUTPUT_DEF=$(ECO_REVISION_DEF) \
	  ECO_REVISION_STATE=$(@D)/base_state.txt REPORT_DIR=$(ECO_REVISION_REPORTS) $(RUN_LAYOUT) flow/eco_revision_close.tcl \
	  > $(@D)/close.log 2>&1 || { tail -20 $(@D)/close.log; exit 1; }
	@grep -h -E "^(pins|disturbance|frozen parts|symbol output ports)" $(@D)/ports.log $(@D)/close.log

# REPORTS
# Both modes at both corners on the open extraction, with the symbol ports
# at the revision's budgets.
$(ECO_REVISION_REPORTS)/eco_revision_timing.txt: $(STAMPS)/eco_revision_reports.sha256
	@mkdir -p $(ECO_REVISION_REPORTS)
	INPUT_DEF=$(ECO_REVISION_DEF) OUTPUT_SPEF=$(ECO_REVISION_SPEF) $(RUN_OPEN_LAYOUT) flow/extract_open.tcl \
	  > $(ECO_REVISION_DIR)/extract_final.log 2>&1 || { tail -20 $(ECO_REVISION_DIR)/extract_final.log; exit 1; }
	SPEF_IN=$(ECO_REVISION_SPEF) STAGE=eco_revision REPORT_DIR=$(ECO_REVISION_REPORTS) CLOCKS_PROPAGATED=1 PARASITICS=extraction \
	  INPUT_DB=$(ECO_REVISION_DB) $(RUN_LAYOUT) flow/eco_revision_report.tcl > $(ECO_REVISION_DIR)/report_timing.log 2>&1 \
	  || { tail -20 $(ECO_REVISION_DIR)/report_timing.log; exit 1; }
	SPEF_IN=$(ECO_REVISION_SPEF) STAGE=eco_revision REPORT_DIR=$(ECO_REVISION_REPORTS) CLOCKS_PROPAGATED=1 PARASITICS=extraction \
	  INPUT_DB=$(ECO_REVISION_DB) $(RUN_LAYOUT) flow/report_ports.tcl > $(ECO_REVISION_DIR)/report_ports.log 2>&1 \
	  || { tail -20 $(ECO_REVISION_DIR)/report_ports.log; exit 1; }
	SPEF_IN=$(ECO_REVISION_SPEF) STAGE=eco_revision_corners REPORT_DIR=$(ECO_REVISION_REPORTS) FAST_CORNER=1 CLOCKS_PROPAGATED=1 \
	  PARASITICS=extraction INPUT_DB=$(ECO_REVISION_DB) $(RUN_LAYOUT) flow/eco_revision_report.tcl \
	  > $(ECO_REVISION_DIR)/report_corners.log 2>&1 || { tail -20 $(ECO_REVISION_DIR)/report_corners.log; exit 1; }
	SPEF_IN=$(ECO_REVISION_SPEF) STAGE=eco_revision_shift REPORT_DIR=$(ECO_REVISION_REPORTS) SDC_FILE=$(SHIFT_SDC_FILE) FAST_CORNER=1 \
	  CLOCKS_PROPAGATED=1 PARASITICS=extraction INPUT_DB=$(ECO_REVISION_DB) $(RUN_LAYOUT) flow/eco_revision_report.tcl \
	  > $(ECO_REVISION_DIR)/report_shift.log 2>&1 || { tail -20 $(ECO_REVISION_DIR)/report_shift.log; exit 1; }

# GDS
$(ECO_REVISION_GDS): $(ECO_REVISION_DEF) flow/gds.py
	python3 flow/gds.py --def $(ECO_REVISION_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(SC_GDS) --empty $(MACROS) \
	  --output $@ > $(ECO_REVISION_DIR)/gds.log 2>&1 || { tail -5 $(ECO_REVISION_DIR)/gds.log; exit 1; }

# The south-east corner of the revision, with the symbol output pins at the
# south edge and the wires that reach them.
eco-picture: $(ECO_REVISION_DEF)
	@mkdir -p doc/images
	PICTURE_DEF=$(ECO_REVISION_DEF) PICTURE=doc/images/eco_revision_pins.png PICTURE_ROUTED=1 \
	  PICTURE_AREA="390 0 450 36" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO_REVISION_DIR)/picture.log 2>&1
