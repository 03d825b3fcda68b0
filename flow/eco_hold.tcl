set ::clock_tree_built 1
set ::env(SDC_AFTER_EXTRACTION) 1
set ::env(FAST_CORNER) 1
source flow/open.tcl
source flow/extraction.tcl
source flow/fences.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
set spef [file rootname $::env(OUTPUT_DB)].spef

# LIMITS AND HOLD AT BOTH CORNERS
# Hold is judged at the slow and the fast corner at once, in one mode a run,
# on wires extracted afresh. The fast corner misses most, at SRAM inputs and
# input ports, where the earlier repair at the slow corner alone left a few
# ps, and the shift mode adds the scan inputs. Each end that misses gets
# delay buffers just ahead of it, and the changed nets are routed again.
set step $::env(ECO_HOLD_STEP)
for {set round 1} {$round <= 3} {incr round} {
  # The first round may read the open extraction of this layout (SPEF_IN);
  # the later ones extract the repaired layout here.
  read_wires $spef
  unset -nocomplain ::env(SPEF_IN)
  read_sdc $::env(SDC_FILE)
  # Slew and capacitance at both corners on the routed wires, scan_en's
  # included, before the hold buffers.
  set cells_before [llength [get_cells *]]
  repair_design_test_free
  set repaired [expr {[llength [get_cells *]] - $cells_before}]
  puts "limits at both corners, round $round: $repaired cells added"
  set inserted 0
  set ends 0
  set setup_bound 0
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20 || $slack >= $::env(ECO_HOLD_MARGIN)} {
      continue
    }
    incr ends
    set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $step))}]
    # A scan input can hang on a held bus wire (fences.tcl). The buffer takes
    # only that load off the wire, so the hold is lifted for the insertion.
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    # A buffer that would take setup below its margin at the slow corner
    # comes out again: two of them once cost an SRAM input 103 ps at SS.
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -buffer_name hold_eco -net_name hold_eco]
      if {[get_property $pin slack_max] < $::env(SETUP_MARGIN)} {
        remove_buffers [get_cells [get_full_name $buffer]]
        incr setup_bound
        break
      }
      incr inserted
    }
    $net setDoNotTouch $held
  }
  puts "hold at both corners, round $round: $inserted buffers before $ends ends, $setup_bound ends held back by setup"
  # Repair may also resize cells, which the count misses, so the first round
  # always routes again.
  if {$ends == 0 && $repaired == 0 && $round > 1} {
    break
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
}

write_db $::env(OUTPUT_DB)
