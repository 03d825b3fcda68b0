set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set ring [expr {2.0 * $dbu}]

# The net of a port, made if the port has none.
proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Remove the cells that drove a net nobody reads any more, back to the tie cell.
proc remove_dead_logic {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    return
  }
  set driver [[lindex $iterms 0] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_logic $input
  }
}

# Order {angle radius inst} entries outward in rings of 2 um, crossing each
# ring one way and the next ring back. Every scan link loads a functional
# QN net, so the rings are kept narrow to keep the links short.
proc outward {entries ring} {
  set keyed {}
  foreach entry $entries {
    lassign $entry angle radius inst
    set index [expr {int($radius / $ring)}]
    lappend keyed [list $index [expr {$index % 2 ? -$angle : $angle}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Cut flops into chains that leave the scan pins and come back. The flops
# nearest the pins, two per chain, become the chain ends. The design has no
# synchronizers, so any flop may end a chain. The rest are cut by their angle
# from the pins into two wedges of equal size per chain, and each chain runs
# out along one wedge and back along the next.
proc loops {insts count centre ring} {
  lassign $centre centre_x centre_y
  set entries {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set dx [expr {$x - $centre_x}]
    set dy [expr {$y - $centre_y}]
    lappend entries [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $inst]
  }
  set by_radius [lsort -real -index 1 $entries]
  set ends [lsort -real -index 0 [lrange $by_radius 0 [expr {2 * $count - 1}]]]
  set rest [lsort -real -index 0 [lrange $by_radius [expr {2 * $count}] end]]

  set total [llength $rest]
  set slices [expr {2 * $count}]
  set result {}
  for {set part 0} {$part < $count} {incr part} {
    set wedges {}
    foreach slice [list [expr {2 * $part}] [expr {2 * $part + 1}]] {
      lappend wedges [lrange $rest [expr {$slice * $total / $slices}] [expr {($slice + 1) * $total / $slices - 1}]]
    }
    set out [outward [lindex $wedges 0] $ring]
    set back [lreverse [outward [lindex $wedges 1] $ring]]
    lappend result [list [lindex $ends [expr {2 * $part}] 2] {*}$out {*}$back [lindex $ends [expr {2 * $part + 1}] 2]]
  }
  return $result
}

# SCAN PINS
set sum_x 0.0
set sum_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pins
  }
}
set centre [list [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]]

# CLOCK DOMAINS
set axi_flops {}
foreach cell [all_registers -clock axi_clk -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] getName] eq $::env(SCAN_CELL)} {
    dict set axi_flops $inst 1
  }
}
set clk_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_CELL) && ![dict exists $axi_flops $inst]} {
    lappend clk_flops $inst
  }
}

# STITCHING
# Each chain covers one wedge of the die and starts and ends by the west
# pins, because the functional mode times scan_in and scan_out at 267 ps.
# The axi_clk flops have a chain of their own, so that no chain changes
# clock, and the clk flops share the others.
set orders [concat [loops $clk_flops [expr {$chains - 1}] $centre $ring] \
                   [loops [dict keys $axi_flops] 1 $centre $ring]]

set chain 0
foreach flops $orders {
  set net [port_net $block "scan_in\[$chain\]"]
  set index 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      [$flop findITerm QN] connect $net
    }
    incr index
  }

  # The output port leaves its tie-off for the last flop of the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    remove_dead_logic $old
  }
  $port connect $net

  lassign [[lindex $flops 0] getLocation] first_x first_y
  lassign [[lindex $flops end] getLocation] last_x last_y
  puts [format "scan chain %d: %d flops, first at %.1f %.1f um, last at %.1f %.1f um" $chain [llength $flops] \
    [expr {double($first_x) / $dbu}] [expr {double($first_y) / $dbu}] \
    [expr {double($last_x) / $dbu}] [expr {double($last_y) / $dbu}]]
  incr chain
}
