# PORT BUFFERS
# Every digital port meets one buffer or inverter and nothing else, so the
# integrator sees one known cell behind each pin. Synthesis and repair leave
# some ports on logic (AXI address and data bits that feed two gates, the
# scan outputs that also feed the next flop's logic, valid and ready bits).
# This runs after global placement and ahead of repair, so that repair sizes
# and places the new buffers with the rest and setup repair can win back
# their delay. Ports that already meet a lone buffer or inverter, such as the
# 1,024 bus pins, keep what they have.

# Whether a port meets one buffer or inverter and nothing else.
proc port_has_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return [expr {[llength $iterms] == 0}]
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  set cell [get_lib_cells -quiet [$master getName]]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# Ports that need a buffer: signal ports, clock sources left out, that meet
# logic.
proc bare_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
      continue
    }
    if {![port_has_buffer $bterm]} {
      lappend bare [$bterm getName]
    }
  }
  return $bare
}

proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set bare [bare_ports]
  puts "port buffers: [llength $bare] ports meet logic: [lrange $bare 0 5] ..."
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # The buffering leaves out ports held constant, and the functional mode
  # holds scan_en, so its case analysis is taken off meanwhile. It also
  # leaves out a port whose loads may not be touched, and scan_en reaches
  # the test enables of the clock gates, which stay as the RTL placed them:
  # they are released for this step only, since a new driver changes no
  # clock gate.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  unset_case_analysis [get_ports scan_en]
  buffer_ports -inputs -outputs
  read_sdc $::env(SDC_FILE)
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  # Take out the new buffers of the ports that had one already.
  set extra {}
  set kept 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    set port ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
    }
    if {$port ne "" && $port ni $bare} {
      lappend extra [$inst getName]
    } else {
      incr kept
    }
  }
  if {[llength $extra] > 0} {
    remove_buffers [get_cells $extra]
  }
  set left [bare_ports]
  puts "port buffers: $kept buffers kept, [llength $extra] taken out again, [llength $left] ports still meet logic"
  if {[llength $left] > 0} {
    error "port buffers: ports still meet logic: $left"
  }
}

# PORT NETS HELD
# Setup repair rebuilds cones of logic and folds a port's own buffer into
# the gate behind it (four AXI data inputs met an AO22 cell after repair).
# Each port's own net is therefore held once its buffer is in, so that no
# later repair takes the buffer out; sizing of the buffer stays free. Clock
# sources are left to the clock tree builder.
proc hold_port_nets {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
      continue
    }
    $net setDoNotTouch 1
    incr held
  }
  puts "port buffers: $held port nets held"
}

# Stops where a port meets logic after repair.
proc check_port_buffers {stage} {
  set bare [bare_ports]
  if {[llength $bare] > 0} {
    error "port buffers: ports meet logic after $stage: $bare"
  }
  puts "port buffers: every port meets a lone buffer or inverter after $stage"
}
