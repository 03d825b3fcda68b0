# Routed repair of the layout tool's own, sourced by the ECO stage.
set extract [list -ext_model_file $::env(RCX_RULES)]
set route [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

repair_clock_tree -max_skew $::env(ECO_MAX_SKEW) -route_args $route -extract_args $extract
read_sdc $::env(SDC_FILE)

repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extract -route_args $route
