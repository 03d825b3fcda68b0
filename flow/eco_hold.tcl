set ::clock_tree_built 1
set ::env(SDC_AFTER_EXTRACTION) 1
source flow/open.tcl
source flow/fences.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# HOLD AT THE PORTS
# Timed as sign-off times them, in a session of their own on wires extracted
# afresh and with the port delays read after the extraction, a few port paths
# still miss hold, since the registers by the pins arrive up to 65 ps after
# the mean. Each such end gets delay buffers in front of its data pin, and
# the changed nets are routed again.
remove_fillers
set step $::env(ECO_HOLD_STEP)
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  read_sdc $::env(SDC_FILE)
  set inserted 0
  set ends 0
  foreach pin [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SI]] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20 || $slack >= $::env(ECO_HOLD_MARGIN)} {
      continue
    }
    incr ends
    set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -buffer_name hold_eco -net_name hold_eco
      incr inserted
    }
  }
  puts "hold at the ports, round $round: $inserted buffers before $ends ends"
  if {$ends == 0} {
    break
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/final_antennas.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_DIR)/final_drc.rpt -verbose 1

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
