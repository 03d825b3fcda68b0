source flow/eco_budgets.tcl
source flow/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
source flow/port_buffers.tcl
buffer_bare_ports
hold_port_nets

# REPAIR AND LEGALISATION
# The scan enable and the configuration words reach thousands of pins, so
# buffer trees go in before the cells are legalised. scan_en gets its own
# tree here, with its case analysis released (open.tcl).
estimate_parasitics -placement
repair_design_test_free
source flow/fences.tcl
hold_bus_wires {^u_bus_stages\W+bus_out}

# SETUP REPAIR
# Sizing, threshold swaps and buffering on the placed cells, so that placed
# timing judges the logic and not the first guess of synthesis.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
adopt_fence_cells
detailed_placement
check_placement -verbose
check_port_buffers placement

report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
