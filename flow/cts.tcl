source flow/eco_budgets.tcl
source flow/open.tcl
source flow/fences.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TREES
# Clock wires are priced by the extraction rules, as every other wire.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_slew $::env(CTS_MAX_SLEW)

# The port delays follow the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# AXI CLOCK DELAY
# axi_clk leaves the clock source together with clk, and its registers trade
# data with clk's in every cycle. Its tree of 150 registers is far shorter
# than clk's, so buffers at its root bring its mean arrival to clk's.
set target [mean_clock_arrival clk]
set port [get_ports axi_clk]
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[$pin_box xMax] / double($dbu) + 4.0}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set inserted 0
while {[set gap [expr {$target - [mean_clock_arrival axi_clk]}]] > $::env(CTS_BALANCE_TOLERANCE)} {
  if {$inserted >= 40} {
    error "axi_clk still $gap ps before clk after $inserted delay buffers"
  }
  set root [get_nets -of_objects $port]
  insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net $root -location [list $x $y] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  set x [expr {$x + 1.0}]
  incr inserted
  estimate_parasitics -placement
}
puts [format "axi_clk delay: %d buffers, mean arrival %.1f ps against clk's %.1f ps" \
  $inserted [mean_clock_arrival axi_clk] $target]

adopt_fence_cells
detailed_placement

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
adopt_fence_cells
detailed_placement
check_placement -verbose

report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
