# TEAM TOOLS
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# Runs are pinned to the same cores with a fixed thread count, so they repeat.
THREADS ?= 8
CORES ?= 0-7
PINNED := taskset -c $(CORES)

# SYNTHESIS
# Settings reach tools/synth.tcl through the environment.
SYNTHESIS_SCRIPT := tools/synth.tcl
RUN_SYNTHESIS = $(PINNED) $(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT)

# LAYOUT
# $(RUN_LAYOUT) SCRIPT, with the stage's settings in the environment
RUN_LAYOUT = $(PINNED) $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit
# The layout tool's own settings, which the stages read after the constraints.
LAYOUT_HOOK := tools/layout_hook.tcl
# Its routed repair, extraction and routing in a loop, for the ECO stage.
LAYOUT_ECO_HOOK := tools/eco_hook.tcl
LAYOUT_EFFORT ?= normal

# SIMULATION AND EQUIVALENCE
RUN_SIMULATION = $(SIMULATOR) sim
RUN_EQUIVALENCE = $(EQUIVALENCE_TOOL) --config

TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; \
                $(SIMULATOR) --version; $(EQUIVALENCE_TOOL) --version
