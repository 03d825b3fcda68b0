set ::clock_tree_built 1
set ::env(SDC_AFTER_EXTRACTION) 1
source flow/open.tcl
source flow/extraction.tcl
source flow/fences.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT REGISTERS
# The layout is timed again as sign-off times it, in a session of its own at
# the slow corner, on wires extracted afresh and with the port delays read
# after the extraction. Port registers that still arrive far from their
# clock's mean move to a nearby leaf of the tree, and the changed nets are
# routed again.
remove_fillers
set block [ord::get_db_block]
# Extracted wires reach the timer only through a SPEF that is read back.
set spef [file rootname $::env(OUTPUT_DB)].spef
set dbu [$block getDbUnitsPerMicron]

# PORT REGISTERS ON THE CLOCK TREE
# A register on a port path that arrives further from its clock's mean than
# ECO_CLOCK_OFFSET moves to the nearby leaf net of the same gate and polarity
# whose registers arrive nearest the mean.
proc middle_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  expr {($late + $early) / 2.0}
}

# The instance that drives a clock net through buffers and inverters alone,
# with the count of inverters on the way.
proc tree_root {net} {
  set inverters 0
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list port $inverters]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list [$driver getName] $inverters]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [list [$driver getName] $inverters]
    }
    set net $input
  }
}

extract_wires $spef
read_extracted $spef
read_sdc $::env(SDC_FILE)
set data_inputs [get_ports -filter "direction == input" {sym_* dac_bus_in* s_axil_* rst_n axi_rst_n scan_in*}]
set port_cells {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set touched {}
set moved 0
foreach clock {clk axi_clk} {
  set total 0.0
  set count 0
  set leaves {}
  set late_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [middle_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {![dict exists $leaves [$net getName]]} {
      dict set leaves [$net getName] [list $net $arrival [$inst getLocation]]
    }
    if {[dict exists $port_cells [$inst getName]]} {
      lappend late_pins [list $iterm $arrival]
    }
  }
  set mean [expr {$total / $count}]
  foreach entry $late_pins {
    lassign $entry iterm arrival
    if {abs($arrival - $mean) <= $::env(ECO_CLOCK_OFFSET)} {
      continue
    }
    set here [[$iterm getInst] getLocation]
    set root [tree_root [$iterm getNet]]
    set best ""
    set best_gap [expr {abs($arrival - $mean)}]
    dict for {name leaf} $leaves {
      lassign $leaf net leaf_arrival location
      set distance [expr {(abs([lindex $location 0] - [lindex $here 0]) + abs([lindex $location 1] - [lindex $here 1])) / double($dbu)}]
      if {$distance > $::env(ECO_CLOCK_REACH) || abs($leaf_arrival - $mean) >= $best_gap} {
        continue
      }
      if {[tree_root $net] ne $root} {
        continue
      }
      set best $net
      set best_gap [expr {abs($leaf_arrival - $mean)}]
    }
    if {$best eq ""} {
      puts [format "clock move: %s stays, %+.1f ps from the mean of %s, no leaf nearby" \
        [[$iterm getInst] getName] [expr {$arrival - $mean}] $clock]
      continue
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    dict set touched [$old getName] $old
    dict set touched [$best getName] $best
    incr moved
    puts [format "clock move: %s from %+.1f ps to a leaf at %+.1f ps of the mean of %s" \
      [[$iterm getInst] getName] [expr {$arrival - $mean}] [expr {[lindex [dict get $leaves [$best getName]] 1] - $mean}] $clock]
  }
}
puts "clock moves: $moved registers"
if {$moved > 0} {
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
}

write_db $::env(OUTPUT_DB)
