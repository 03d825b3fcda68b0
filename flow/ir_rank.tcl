# STATIC DROP ESTIMATE
# Ranks power grids by the layout tool's own drop analysis, in seconds, where
# the sign-off's power and drop checks take an hour. It is an estimate and
# judges nothing. Cells switch at one global activity, or take the powers of
# a power report (INSTANCE_POWER), and each SRAM adds the specification's
# estimate (section Power). The feed points are those that the top level's
# M8 straps give (every POWER_PITCH per net, VSS half a pitch above VDD, on
# every M7 stripe). With GRID_SCRIPT set, the grid is torn up and built
# again from that script first. On the same powers this solver read the
# worst SRAM 23% below the sign-off's (run ir_columns), so only its ranking
# counts.
source flow/open.tcl
source flow/extraction.tcl
# The grid's vias in ohms, as the drop analysis reads them.
cuts_in_ohms

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_OUT)
file mkdir $out

if {[info exists ::env(GRID_SCRIPT)]} {
  pdngen -ripup
  pdngen -reset
  source $::env(GRID_SCRIPT)
}

set_power_activity -global -activity $::env(IR_ACTIVITY)
report_power

# Instance powers of a power report, if one is given (a table with the
# instance in the first column and its total watts in the last).
if {[info exists ::env(INSTANCE_POWER)]} {
  set file [open $::env(INSTANCE_POWER)]
  gets $file
  set given 0
  set report_mw [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    set inst [$block findInst [lindex $fields 0]]
    if {$inst eq "NULL" || [lindex $fields end] <= 0} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      dict set report_mw [$inst getName] [expr {1000.0 * [lindex $fields end]}]
    } else {
      set_pdnsim_inst_power -inst [lindex $fields 0] -power [lindex $fields end]
    }
    incr given
  }
  close $file
  puts "instance powers from $::env(INSTANCE_POWER): $given"
}

# SRAM powers: the report's or Liberty's at this activity, plus the
# specification's estimate.
set estimate_mw [dict create fakeram7_64x28 2.0 fakeram7_128x64 3.0 fakeregfile_128x64 3.0]
set liberty_mw [dict create fakeram7_64x28 4.165 fakeram7_128x64 4.166 fakeregfile_128x64 8.200]
set sram_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $estimate_mw $master]} {
    continue
  }
  if {[info exists report_mw]} {
    set power_mw [expr {[dict get $estimate_mw $master] + [dict get $report_mw [$inst getName]]}]
  } else {
    set power_mw [expr {[dict get $estimate_mw $master] + [dict get $liberty_mw $master]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw / 1000.0}]
  set sram_mw [expr {$sram_mw + $power_mw}]
}
puts [format "SRAM power %.1f mW" $sram_mw]

# Feed points where the top level's M8 straps cross the M7 stripes.
proc write_sources {net first path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch $::env(POWER_PITCH)
  set points [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box getDX] > [$box getDY]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      for {set y $first} {$y <= $high} {set y [expr {$y + $pitch}]} {
        if {$y >= $low} {
          dict set points [format "%.3f, %.3f" $x $y] 1
        }
      }
    }
  }
  set file [open $path w]
  foreach point [dict keys $points] {
    puts $file "$point, 0.5, $::env(SUPPLY_VOLTAGE)"
  }
  close $file
  puts "$net feed points: [dict size $points]"
}
write_sources VDD $::env(POWER_OFFSET) $out/vdd.sources
write_sources VSS [expr {$::env(POWER_OFFSET) + $::env(POWER_PITCH) / 2.0}] $out/vss.sources
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTAGE)
analyze_power_grid -net VDD -vsrc $out/vdd.sources -voltage_file $out/vdd.csv
analyze_power_grid -net VSS -vsrc $out/vss.sources -voltage_file $out/vss.csv
