set ::clock_tree_built 1
source flow/eco_budgets.tcl
source flow/open.tcl
source flow/fences.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
# A layout tool's hook may narrow this repair to the failing paths
# (grt_repair_options), so that the few ends that miss after the clock tree
# do not resize and swap the threshold of cells on paths that met.
if {![info exists ::grt_repair_options]} {
  set ::grt_repair_options {}
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::grt_repair_options
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
adopt_fence_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/grt_congestion_final.rpt

estimate_parasitics -global_routing
report_design_area
write_db $::env(OUTPUT_DB)
