set ::clock_tree_built 1
set ::env(SDC_AFTER_EXTRACTION) 1
source flow/eco_budgets.tcl
source flow/open.tcl
source flow/extraction.tcl
source flow/fences.tcl
source flow/eco_revision_steps.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BASE
# Unchanged nets keep the base's open extraction, and changed ones are
# estimated from their placement until the revision is extracted.
estimate_parasitics -placement
read_wires [file rootname $::env(OUTPUT_DB)].spef
read_sdc $::env(SDC_FILE)
write_state $::env(ECO_REVISION_STATE)
set base [cell_places]
set ports [lsort -dictionary [lmap port [get_ports sym_out_*] {get_full_name $port}]]
set port_objects [get_ports $ports]
lassign [port_slack $port_objects] setup hold
puts [format "symbol output ports at the base pins: %d ports, setup %.1f ps, hold %.1f ps" [llength $ports] $setup $hold]

# The legaliser moves fill even where it is locked, so every fill cell goes
# for the revision and the fill is put back at its end. With fill removed
# only around the changes, the second legalisation left 126 overlapping fill
# cells at the edges of the south bus fence.
remove_fillers
global_route -start_incremental

# PINS
# sym_out_* go in bit order, four tracks apart, on the vertical pin layer
# that the bus pins use, centred at ECO_SYM_OUT_CENTRE on the south edge.
set die [$block getDieArea]
set die_width [$die xMax]
set east_left [expr {$die_width * 2 / 3}]
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_VERTICAL)]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set offset [expr {[lindex $tracks 0] % $pitch}]
set spacing [expr {4 * $pitch}]
set centre [expr {round($::env(ECO_SYM_OUT_CENTRE) * $dbu)}]
set first [expr {$centre - ([llength $ports] - 1) * $spacing / 2}]
set first [expr {(($first - $offset) / $pitch) * $pitch + $offset}]

set bus_right 0
foreach bterm [$block getBTerms] {
  if {[string match dac_bus_* [$bterm getName]]} {
    set bus_right [expr {max($bus_right, [[$bterm getBBox] xMax])}]
  }
}
set last [expr {$first + ([llength $ports] - 1) * $spacing}]
if {$first <= $bus_right || $first < $east_left || $last > $die_width - $spacing} {
  error "eco revision: pins from $first to $last leave the east third or reach the bus (to $bus_right)"
}

set x $first
foreach port $ports {
  place_pin -pin_name $port -layer $::env(PIN_LAYER_VERTICAL) -location [list [expr {double($x) / $dbu}] 0] \
    -force_to_die_boundary
  set box [[$block findBTerm $port] getBBox]
  if {([$box xMin] + [$box xMax]) / 2 != $x || [$box yMin] != 0} {
    error "eco revision: $port went to [$box xMin] [$box yMin] [$box xMax] [$box yMax], not onto track $x at the edge"
  }
  set x [expr {$x + $spacing}]
}
puts [format "pins: %d ports on %s, x %.3f to %.3f um at the south edge, bus band ends at %.3f um" [llength $ports] \
  $::env(PIN_LAYER_VERTICAL) [expr {double($first) / $dbu}] [expr {double($last) / $dbu}] [expr {double($bus_right) / $dbu}]]

# PORT BUFFERS
# Each port's own buffer or inverter moves into the bottom row above its
# pin, so the top level meets the same cell right at the pin. The long wire
# is then inside the block, where repair can buffer it.
set core_bottom [[$block getCoreArea] yMin]
set port_nets {}
set buffers {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    error "eco revision: $port meets [llength $iterms] cell pins, not its own buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  set box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {([$box xMin] + [$box xMax] - $width) / 2}] $core_bottom
  lappend port_nets $net
  lappend buffers $buffer
}

legalise_changed $base
reroute_changed $base $port_nets

# PORT PATHS ON EXTRACTED WIRES
# The layout tool's extraction of the rerouted layout, at the slow corner.
# Where the moved ports miss their budgets plus the margin, repair may
# change only the port paths' own cells and nets, and aims at that margin
# through the budgets of these ports alone, to leave the rest of the block
# as it is.
set spef [file rootname $::env(OUTPUT_DB)].spef
extract_wires $spef
read_extracted $spef
read_sdc $::env(SDC_FILE)
lassign [port_slack $port_objects] setup hold
puts [format "symbol output ports at the new pins, extracted: setup %.1f ps, hold %.1f ps" $setup $hold]

if {$setup < $::env(ECO_REVISION_MARGIN)} {
  set before [cell_places]
  global_route -start_incremental
  set held [hold_all_but [port_path_cells $port_objects]]
  set ::sym_in_delay [expr {$::sym_in_delay + $::env(ECO_REVISION_MARGIN)}]
  set ::sym_out_delay [expr {$::sym_out_delay + $::env(ECO_REVISION_MARGIN)}]
  read_sdc $::env(SDC_FILE)
  repair_design
  repair_timing -setup -setup_margin 0
  source flow/eco_budgets.tcl
  read_sdc $::env(SDC_FILE)
  release_held $held
  set changed [changed_cells $before]
  puts "port repair: [llength $changed] cells new or changed"
  legalise_changed $before
  reroute_changed $before {}
  extract_wires $spef
  read_extracted $spef
  read_sdc $::env(SDC_FILE)
  lassign [port_slack $port_objects] setup hold
  puts [format "symbol output ports after repair, extracted: setup %.1f ps, hold %.1f ps" $setup $hold]
}

check_against_base [read_state $::env(ECO_REVISION_STATE)] $ports

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
