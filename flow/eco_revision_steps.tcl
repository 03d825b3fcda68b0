# CELLS AND THEIR PLACES
# Standard cells are those with a signal pin, so fill, decap and taps are
# left out of every count, as sign-off's frozen figures leave them out.
proc signal_master {master} {
  set name [$master getName]
  if {![info exists ::signal_masters($name)]} {
    set ::signal_masters($name) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set ::signal_masters($name) 1
        break
      }
    }
  }
  return $::signal_masters($name)
}

# {name {master x y orient}} of every standard cell and macro
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [signal_master $master]} {
      dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

# Cells that are new, resized or moved since a dict of cell_places.
proc changed_cells {before} {
  set changed {}
  dict for {name place} [cell_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      lappend changed $name
    }
  }
  return $changed
}

# CLOCK NETWORK
# Every net from the clock ports through buffers, inverters and the clock
# input of the clock gates, with the pins that it reaches and the size of
# its wiring, and the cells that drive these nets.
proc clock_network {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set nets [dict create]
  set cells [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      lappend pins [$inst getName]/$pin
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
        dict set cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    set wire [$net getWire]
    set wiring [expr {$wire eq "NULL" ? "unrouted" : "[$wire count]:[$wire length]"}]
    dict set nets [$net getName] [list $wiring {*}[lsort $pins]]
  }
  return [list $nets [dict keys $cells]]
}

# PIN SHAPES
proc pin_shapes {} {
  set shapes [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] [lsort $boxes]
  }
  return $shapes
}

# STATE OF THE BASE LAYOUT
# What the revision may not change, and the places that the disturbance is
# counted against, written once from the base layout.
proc write_state {file} {
  set out [open $file w]
  dict for {name place} [cell_places] {
    puts $out [list cell $name {*}$place]
  }
  lassign [clock_network] nets cells
  dict for {name net} $nets {
    puts $out [list clock_net $name {*}$net]
  }
  foreach name $cells {
    puts $out [list clock_cell $name]
  }
  dict for {name boxes} [pin_shapes] {
    puts $out [list pin $name $boxes]
  }
  close $out
}

proc read_state {file} {
  set state [dict create cell {} clock_net {} clock_cell {} pin {}]
  set in [open $file]
  while {[gets $in line] >= 0} {
    set rest [lassign $line kind name]
    dict set state $kind $name $rest
  }
  close $in
  return $state
}

# DISTURBANCE AND FROZEN PARTS
# Counts what changed since the base and stops where a frozen part changed
# or the added and moved cells exceed the limit. moved_ports are the ports
# whose pins may move.
proc check_against_base {state moved_ports} {
  set base [dict get $state cell]
  set now [cell_places]
  set standard 0
  set added 0
  set removed 0
  set moved 0
  set resized 0
  set faults {}
  dict for {name place} $base {
    set macro [[[ord::get_db] findMaster [lindex $place 0]] isBlock]
    if {!$macro} {
      incr standard
    }
    if {![dict exists $now $name]} {
      incr removed
      if {$macro} {
        lappend faults "macro $name removed"
      }
      continue
    }
    set here [dict get $now $name]
    if {$macro && $here ne $place} {
      lappend faults "macro $name was $place, is $here"
    }
    if {[lrange $here 1 end] ne [lrange $place 1 end]} {
      incr moved
    }
    if {[lindex $here 0] ne [lindex $place 0]} {
      incr resized
    }
  }
  dict for {name place} $now {
    if {![dict exists $base $name]} {
      incr added
    }
  }

  # Clock cells, clock nets and their sinks
  foreach name [dict keys [dict get $state clock_cell]] {
    set place [dict get $base $name]
    if {![dict exists $now $name] || [dict get $now $name] ne $place} {
      lappend faults "clock cell $name was $place, is [expr {[dict exists $now $name] ? [dict get $now $name] : "removed"}]"
    }
  }
  lassign [clock_network] nets cells
  set base_nets [dict get $state clock_net]
  foreach name [lsort -unique [concat [dict keys $base_nets] [dict keys $nets]]] {
    if {![dict exists $nets $name]} {
      lappend faults "clock net $name removed"
    } elseif {![dict exists $base_nets $name]} {
      lappend faults "clock net $name added"
    } elseif {[lrange [dict get $nets $name] 1 end] ne [lrange [dict get $base_nets $name] 1 end]} {
      lappend faults "clock net $name reaches other pins"
    } elseif {[lindex [dict get $nets $name] 0] ne [lindex [dict get $base_nets $name] 0]} {
      lappend faults "clock net $name rewired, [lindex [dict get $base_nets $name] 0] to [lindex [dict get $nets $name] 0]"
    }
  }

  # Pins other than the moved ports
  set base_pins [dict get $state pin]
  set pins [pin_shapes]
  set pins_moved 0
  dict for {name boxes} $base_pins {
    set shapes [lindex $boxes 0]
    set shapes_now [expr {[dict exists $pins $name] ? [dict get $pins $name] : "none"}]
    if {$shapes_now eq $shapes} {
      continue
    }
    if {$name in $moved_ports} {
      incr pins_moved
    } else {
      lappend faults "pin $name was $shapes, is $shapes_now"
    }
  }

  set share [expr {100.0 * ($added + $moved) / $standard}]
  puts [format "disturbance: %d standard cells in the base, %d added, %d moved, %d removed, %d resized; added and moved %.3f%% (limit %s%%)" \
    $standard $added $moved $removed $resized $share $::env(ECO_REVISION_CELL_LIMIT)]
  puts "frozen parts: [dict size $base_nets] clock nets, [dict size [dict get $state clock_cell]] clock cells,\
    [dict size $base_pins] pins of which $pins_moved moved, [llength $faults] changes"
  foreach fault [lrange $faults 0 19] {
    puts "frozen part changed: $fault"
  }
  if {[llength $faults] > 0} {
    error "eco revision: [llength $faults] changes to frozen parts"
  }
  if {$share > $::env(ECO_REVISION_CELL_LIMIT)} {
    error "eco revision: [format %.3f $share]% of the standard cells added or moved, over $::env(ECO_REVISION_CELL_LIMIT)%"
  }
}

# PORT PATHS
# The cells between the moved ports and their registers, which repair alone
# may change. Registers, clock cells and macros stay out.
proc port_path_cells {ports} {
  set cells [dict create]
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set found [get_fanout -from $port -only_cells]
    } else {
      set found [get_fanin -to $port -only_cells]
    }
    foreach cell $found {
      dict set cells [get_full_name $cell] 1
    }
  }
  set block [ord::get_db_block]
  set fixed [dict create]
  foreach name [lindex [clock_network] 1] {
    dict set fixed $name 1
  }
  foreach register [all_registers -cells] {
    dict set fixed [get_full_name $register] 1
  }
  set free {}
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $fixed $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend free $inst
  }
  return $free
}

# Every other cell and net is held for the repair, so that it cannot reach
# past the port paths. Returns what was held, for release_held.
proc hold_all_but {free} {
  set block [ord::get_db_block]
  set free_insts [dict create]
  set free_nets [dict create]
  foreach inst $free {
    dict set free_insts [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set free_nets [$net getName] 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $free_insts [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "port repair: [dict size $free_insts] cells and [dict size $free_nets] nets free, [llength $held] held"
  return $held
}

proc release_held {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# LEGALISATION
# Only new, resized and moved cells are legalised. The rest are locked
# meanwhile, or the legaliser would shift neighbours across the block.
proc legalise_changed {before} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name [changed_cells $before] {
    dict set changed $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  adopt_fence_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "legalised: [dict size $changed] cells, [llength $locked] locked"
}

# CLOCK WIRES HELD
# The router moves routed neighbours out of the way of new wires, clock
# nets too, whatever their wire type or dont_touch. Each clock net's wire
# is therefore set aside for the route and its shapes stand in as special
# wiring, which the router leaves alone. Afterwards the special wiring goes
# and the very same wire comes back.
proc hold_clock_wires {} {
  set block [ord::get_db_block]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held {}
  set count 0
  dict for {name -} [lindex [clock_network] 0] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  puts "clock wires held: [llength $held] nets, $count shapes"
  return $held
}

proc release_clock_wires {held} {
  foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

# ROUTING OF THE CHANGED NETS
# The wires of every net on a changed cell or a moved pin are taken out and
# routed again. global_route -start_incremental must come before the edits.
proc reroute_changed {before extra_nets} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net $extra_nets {
    dict set nets [$net getName] $net
  }
  foreach name [changed_cells $before] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "reroute: [dict size $nets] nets"
  global_route -end_incremental
  route_around_clocks
  return [dict size $nets]
}

proc route_around_clocks {} {
  set held [hold_clock_wires]
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/eco_revision_drc.rpt -verbose 1
  release_clock_wires $held
}

# SLACK OF THE MOVED PORTS
# Worst setup and hold slack over the paths from and to the ports, in ps.
proc port_slack {ports} {
  set result {}
  foreach side {max min} {
    set worst 1e9
    foreach port $ports {
      set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      set path [lindex [find_timing_paths $direction $port -path_delay $side] 0]
      if {$path ne ""} {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
    lappend result $worst
  }
  return $result
}
