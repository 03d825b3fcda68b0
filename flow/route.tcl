set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

# ANTENNAS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
repair_antennas -iterations 3 -ratio_margin 20

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

write_db $::env(OUTPUT_DB)

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/route_antennas.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
