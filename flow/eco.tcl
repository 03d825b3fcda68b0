set ::clock_tree_built 1
source flow/eco_budgets.tcl
source flow/open.tcl
source flow/extraction.tcl
source flow/fences.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ROUTED REPAIR
# The last skew and hold misses show only on the extracted wires of the
# routed layout. The layout tool's own step evens out the routed trees, then
# repairs on extracted wires, routes and extracts again. The port delays are
# read again between the two, since they count from the trees' mean arrival.
remove_fillers
if {![info exists ::env(LAYOUT_ECO_HOOK)]} {
  error "eco: the layout tool gives no routed repair step (LAYOUT_ECO_HOOK)"
}
# The routed repair extracts the wires itself, so the vias go in ohms first.
cuts_in_ohms
source $::env(LAYOUT_ECO_HOOK)

write_db $::env(OUTPUT_DB)
