source flow/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR AND LEGALISATION
# The scan enable and the configuration words reach thousands of pins, so
# buffer trees go in before the cells are legalised.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
