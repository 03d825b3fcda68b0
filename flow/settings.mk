# DESIGN
DESIGN_NAME := muleta_dpd
PARAMETERS := ENGINES=4
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/func.sdc

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
VT_TAGS := RVT LVT
SC_LEF := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
MACROS := fakeram7_64x28 fakeram7_128x64 fakeregfile_128x64
ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
SETRC_FILE := $(PLATFORM_DIR)/setRC.tcl

# Standard cells come before the SRAMs, so they set the units. The SRAMs have
# one view only.
SLOW_LIB_FILES := $(foreach vt,$(VT_TAGS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# SYNTHESIS
# Every register maps to DFFHQNx1_ASAP7_75t_R, which has the scan twin
# SDFHx1_ASAP7_75t_R. DFFHQx4 has none.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* \
                  DFFLQ* DFFASR* DHL* DLL* DFFHQNx1_ASAP7_75t_L
SYNTH_EFFORT := medium
SYNTH_BLACKBOXES :=
SYNTH_KEEP_MODULES := dpd_engine dpd_response dpd_primer dpd_loader dpd_drain dpd_regfile \
                      dpd_axil_slave dpd_fifo dpd_bus_stages dpd_port_slice dpd_reset_tree

# FLOORPLAN
CORE_UTILIZATION := 61
ASPECT_RATIO := 1.4
CORE_MARGIN := 1.08
MACRO_HALO := 1.0
SRAM_CHANNEL := 18
ECO_KEEPOUT_DEPTH := 12
BUS_PIN_TRACKS := 2
PIN_LAYER_HORIZONTAL := M6
PIN_LAYER_VERTICAL := M5
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25

# SCAN
SCAN_FLOP := DFFHQNx1_ASAP7_75t_R
SCAN_CELL := SDFHx1_ASAP7_75t_R
SCAN_CHAINS := 16

# PLACEMENT
PLACE_DENSITY := 0.68
BUS_STAGE_DEPTH := 8
