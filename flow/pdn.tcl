source flow/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and M7 straps that are the
# block's supply pins. M8 and M9 belong to the top level.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
# Dense M7 over the SRAM columns. The macros draw half of the block's power
# on a few hundred square microns, where two stripes of the pitch above
# gave three times the drop limit. Each column gets a stripe pair every
# 2.4 um over its whole height (the layer takes 2.368 um at this width and
# spacing), so the top level's M8 straps land on them as on the others.
# M7 runs north to south here and crosses no port wire.
proc sram_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
  set columns {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $columns] > 0 && $low <= [lindex $columns end 1] + 1.0} {
      set last [lindex $columns end]
      lset columns end 1 [expr {max([lindex $last 1], $high)}]
    } else {
      lappend columns [list $low $high]
    }
  }
  return $columns
}
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m7_offset 2.0
set m7_column_pitch 2.4
set m7_pair 1.728
foreach column [sram_columns] {
  lassign $column low high
  set first [expr {$m7_offset + $m7_column_pitch * ceil(($low - $core_x - $m7_offset) / $m7_column_pitch)}]
  set count [expr {int(floor(($high - $core_x - $first - $m7_pair) / $m7_column_pitch)) + 1}]
  puts [format "SRAM column %.3f to %.3f um: %d M7 stripe pairs from %.3f um" $low $high $count [expr {$core_x + $first}]]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch $m7_column_pitch -offset $first -number_of_straps $count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart where the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM COLUMNS
# The macros' supply pins are M4 bars across their whole width. M5 straps
# every 1.08 um over each macro reach them, M6 straps every 1.35 um over the
# macro gather them, and these join the dense M7 stripes of the column.
# With one M6 strap per 64-word macro the current crowded into a few
# M5-to-M6 and M6-to-M7 vias; the layout tool's own drop analysis ranked
# the pitches (run ir_columns).
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x28 fakeram7_128x64 fakeregfile_128x64} -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# Options of the layout tool's own for the grid come from its hook: rows
# that end at a macro's halo run on past their last strap, and the cells at
# such an end dropped up to 15 mV on one rail.
if {![info exists ::pdngen_options]} {
  set ::pdngen_options {}
}
pdngen {*}$::pdngen_options
source flow/pdn_cuts.tcl
remove_crowded_v6_arrays 0.05
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
