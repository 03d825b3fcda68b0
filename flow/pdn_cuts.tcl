# OVERLAPPING M6-TO-M7 VIA ARRAYS
# Where a column's M7 stripe crosses the edge of a macro's halo, the core
# grid and the macro grid each put a V6 array on it, and the arrays overlap
# or stand a few nanometres apart: the router left 294 cut spacing faults on
# V6 there. Of two arrays of one net that overlap or come nearer than the
# gap below, the smaller one goes; the larger joins the same M6 and M7.
proc remove_crowded_v6_arrays {gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set removed 0
  foreach net_name {VDD VSS} {
    set arrays {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![string match -nocase via6_7* [$via getName]]} {
          continue
        }
        lappend arrays [list [expr {[$box getDX] * [$box getDY]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
      }
    }
    # Kept arrays sit in buckets of 2 um, so each array meets only its
    # neighbours.
    set bucket [expr {2 * $dbu}]
    set kept [dict create]
    set doomed {}
    foreach array [lsort -integer -decreasing -index 0 $arrays] {
      lassign $array area x0 y0 x1 y1 box
      set keys {}
      for {set bx [expr {($x0 - $gap) / $bucket}]} {$bx <= ($x1 + $gap) / $bucket} {incr bx} {
        for {set by [expr {($y0 - $gap) / $bucket}]} {$by <= ($y1 + $gap) / $bucket} {incr by} {
          lappend keys "$bx,$by"
        }
      }
      set crowded 0
      foreach key $keys {
        if {![dict exists $kept $key]} {
          continue
        }
        foreach other [dict get $kept $key] {
          lassign $other ox0 oy0 ox1 oy1
          if {$x0 < $ox1 + $gap && $ox0 < $x1 + $gap && $y0 < $oy1 + $gap && $oy0 < $y1 + $gap} {
            set crowded 1
            break
          }
        }
        if {$crowded} {
          break
        }
      }
      if {$crowded} {
        lappend doomed $box
      } else {
        foreach key $keys {
          dict lappend kept $key [list $x0 $y0 $x1 $y1]
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
    puts "V6 arrays of $net_name: [llength $arrays], [llength $doomed] removed"
  }
  return $removed
}
