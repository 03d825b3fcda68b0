set ::clock_tree_built 1
set ::env(SDC_AFTER_EXTRACTION) 1
set ::env(FAST_CORNER) 1
source flow/eco_budgets.tcl
source flow/open.tcl
source flow/extraction.tcl
source flow/fences.tcl
source flow/eco_revision_steps.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# PORT PATHS ON EXTRACTED WIRES
# Setup at the slow corner and hold at both, on the open extraction of the
# rerouted revision (SPEF_IN).
read_wires [file rootname $::env(OUTPUT_DB)].spef
read_sdc $::env(SDC_FILE)
set ports [lsort -dictionary [lmap port [get_ports sym_out_*] {get_full_name $port}]]
set port_objects [get_ports $ports]
lassign [port_slack $port_objects] setup hold
puts [format "symbol output ports, extracted: setup %.1f ps, hold %.1f ps" $setup $hold]

set before [cell_places]
global_route -start_incremental

# A second repair, only where the extraction still misses setup.
if {$setup < 0} {
  set held [hold_all_but [port_path_cells $port_objects]]
  set ::sym_in_delay [expr {$::sym_in_delay + $::env(ECO_REVISION_MARGIN)}]
  set ::sym_out_delay [expr {$::sym_out_delay + $::env(ECO_REVISION_MARGIN)}]
  read_sdc $::env(SDC_FILE)
  repair_timing -setup -setup_margin 0
  source flow/eco_budgets.tcl
  read_sdc $::env(SDC_FILE)
  release_held $held
}

# HOLD AT THE PORT ENDS
# Ends of the moved ports under the hold margin get delay buffers just ahead
# of them, as the base's last hold repair does: the port nets are held, so
# the hold is lifted for each insertion, and a buffer that would take setup
# below zero comes out again.
set ends [concat [get_fanout -from [get_ports -filter "direction == input" $ports] -endpoints_only] \
  [get_ports -filter "direction == output" $ports]]
set inserted 0
foreach pin $ends {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e20 || $slack >= $::env(ECO_HOLD_MARGIN)} {
    continue
  }
  set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $::env(ECO_HOLD_STEP)))}]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -buffer_name hold_eco -net_name hold_eco]
    if {[get_property $pin slack_max] < 0} {
      remove_buffers [get_cells [get_full_name $buffer]]
      break
    }
    incr inserted
  }
  $net setDoNotTouch $held
}
puts "hold at the port ends: [llength $ends] ends, $inserted buffers"

set changed [changed_cells $before]
if {[llength $changed] > 0} {
  legalise_changed $before
  reroute_changed $before {}
} else {
  global_route -end_incremental
}
puts "second round: [llength $changed] cells changed"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/eco_revision_antennas.rpt
route_around_clocks

check_against_base [read_state $::env(ECO_REVISION_STATE)] $ports

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
