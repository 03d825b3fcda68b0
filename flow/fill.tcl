set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/final_antennas.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/final_drc.rpt -verbose 1

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
