# FENCE MEMBERS
# Repair buffers join no group, so the legaliser would push one that repair
# put inside a bus fence out of it, far along a crowded row. Each such cell
# joins the fence that it stands in.
proc adopt_fence_cells {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "fences: $adopted cells adopted"
}

# BUS WIRES
# The bus crosses the die between the two fenced stages on wires that the
# design repair buffers by length, and that meet timing by far. Setup repair
# rebuilt some of them across a fence edge and lost 200 ps, so they are kept.
proc hold_bus_wires {pattern} {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr held
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "bus wires: $held nets held"
}
