# DESIGN
DESIGN_NAME := muleta_dpd
PARAMETERS := ENGINES=4
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/func.sdc
SHIFT_SDC_FILE := constraints/shift.sdc

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
VT_TAGS := RVT LVT
# Repair in the layout may also take SLVT cells, on critical paths only.
LAYOUT_VT_TAGS := $(VT_TAGS) SLVT
SYNTH_SC_LEF := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
SC_LEF := $(foreach vt,$(LAYOUT_VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
MACROS := fakeram7_64x28 fakeram7_128x64 fakeregfile_128x64
ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
SETRC_FILE := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
SC_GDS := $(foreach vt,$(LAYOUT_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

# Standard cells come before the SRAMs, so they set the units. The SRAMs have
# one view only.
SLOW_LIB_FILES := $(foreach vt,$(LAYOUT_VT_TAGS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
FAST_LIB_FILES := $(foreach vt,$(LAYOUT_VT_TAGS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))) \
                  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LIB_FILES := $(foreach vt,$(VT_TAGS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                   $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# SYNTHESIS
# Every register maps to DFFHQNx1_ASAP7_75t_R, which has the scan twin
# SDFHx1_ASAP7_75t_R. DFFHQx4 has none.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* \
                  DFFLQ* DFFASR* DHL* DLL* DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL \
                  ICGx*_ASAP7_75t_SL
SYNTH_EFFORT := medium
SYNTH_BLACKBOXES :=
SYNTH_KEEP_MODULES := dpd_engine dpd_response dpd_primer dpd_loader dpd_drain dpd_regfile \
                      dpd_axil_slave dpd_fifo dpd_bus_stages dpd_port_slice dpd_reset_tree

# FLOORPLAN
CORE_UTILIZATION := 61
UTILIZATION_TOLERANCE := 0.5
ASPECT_RATIO := 1.4
CORE_MARGIN := 1.08
# Outline frozen with the RTL at commit 9c1da34, as sized for 61% from its netlist
CORE_WIDTH := 448.038
CORE_HEIGHT := 319.41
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
BUS_STAGE_DEPTH := 10
# Setup slack, in ps, that repair at placement aims for.
SETUP_MARGIN := 0

# CLOCK TREES
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_SL
CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# SLVT buffers and a slew aim of 50 ps at the slow corner took the tree of clk
# from 640 to 440 ps of insertion delay.
# Slew aim at the register clock pins, in ps at the slow corner.
CTS_MAX_SLEW := 50
# axi_clk's root takes buffers until its mean arrival is this near clk's, in ps.
CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_R
CTS_BALANCE_TOLERANCE := 10
# Hold slack, in ps, that repair after the tree aims for.
HOLD_MARGIN := 5

# ROUTING
# Global routing capacity cut per layer, as a share.
ROUTING_LAYER_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1
# Each threshold voltage needs fill of its own implant beside its cells.
# Hold slack, in ps, that the ECO on extracted wires aims for, and the skew
# that the routed clock trees are evened out to. Sign-off, one corner a
# session on its own extraction, read FF hold 6 ps worse than the flow's
# two-corner session on the crossing from axi_clk into clk (run
# group_signoff: -3.0 ps where the flow gave +3.0 ps), so the ECO aims at 10.
ECO_HOLD_MARGIN := 10
ECO_MAX_SKEW := 25
# Port registers further than this from their clock's mean arrival, in ps,
# move to a leaf within the reach, in um, whose registers arrive nearer it.
ECO_CLOCK_OFFSET := 20
ECO_CLOCK_REACH := 40
# Hold misses left on extracted wires get buffers of about this delay, in ps
# at the fast corner, where most of them are.
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
ECO_HOLD_STEP := 7
FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
