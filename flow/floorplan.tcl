source flow/open.tcl
source flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock gates stay the ICGx1 cells that the RTL instantiates.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Snap a length in microns down or up to a multiple of a step.
proc snap {value step {direction down}} {
  set count [expr {$value / $step}]
  set count [expr {$direction eq "up" ? ceil($count - 1e-9) : floor($count + 1e-9)}]
  return [expr {round($count) * $step}]
}

# OUTLINE
# The core is sized from the swapped netlist, so scan is counted. The die is
# 1.4 times as wide as it is high, with a margin for the pins around the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# The die height H solves (ratio H - 2 margin) (H - 2 margin) = core area.
set ratio $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set die_height [expr {(4.8 * $margin + sqrt(pow(4.8 * $margin, 2) - 4 * $ratio * (4 * $margin * $margin - $core_target))) / (2 * $ratio)}]
set row_height 0.27
set site_width 0.054
set core_height [snap [expr {$die_height - 2 * $margin}] $row_height up]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [snap [expr {$ratio * $die_height - 2 * $margin}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "outline for %s%%: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $::env(CORE_UTILIZATION) $cell_area $macro_area $die_width $die_height $core_width $core_height]

# The outline was fixed at RTL freeze. A netlist that no longer fits it
# within the floorplan check's tolerance of the target utilization stops
# here, so the outline is never widened unnoticed. Fixes after the freeze
# may move the netlist a little either way of the target.
if {$::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set utilization [expr {($cell_area + $macro_area) * 100.0 / ($core_width * $core_height)}]
  puts [format "frozen outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height $utilization]
  if {$utilization > $::env(CORE_UTILIZATION) + $::env(UTILIZATION_TOLERANCE)} {
    error "the netlist needs [format %.2f $utilization]% of the frozen core"
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# SRAM COLUMNS
# Every signal pin of the three SRAMs sits on M4 along the west side of the
# macro. Engines 0 and 1 stand in two columns along the west edge, mirrored so
# that the pins face east. Engines 2 and 3 stand along the east edge as drawn.
# The outer column's pins face a channel for the engine's own cells, and the
# inner column's pins face the engine's logic. Macros start on multiples of
# 2.16 um, which keeps their pins on the M4 tracks and their edges on rows.
set macro_step 2.16
set halo $::env(MACRO_HALO)
set channel $::env(SRAM_CHANNEL)

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set engines {}
set fifos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {gen_engine\\?\[(\d+)\\?\]} $name -> engine]} {
    dict lappend engines $engine $inst
  } elseif {[regexp {u_(input|output)_fifo} $name -> side]} {
    dict set fifos $side $inst
  } else {
    error "floorplan: macro $name belongs to no engine or FIFO"
  }
}

# Split an engine's macros over the outer and inner column, tallest first,
# each into the column that is shorter so far.
proc split_columns {insts} {
  set sorted [lsort -command {apply {{a b} {
    set height_a [lindex [macro_size $a] 1]
    set height_b [lindex [macro_size $b] 1]
    if {$height_a != $height_b} { return [expr {$height_a < $height_b ? 1 : -1}] }
    string compare [$a getName] [$b getName]
  }}} $insts]
  set columns {outer {} inner {}}
  set heights {outer 0 inner 0}
  foreach inst $sorted {
    set column [expr {[dict get $heights inner] < [dict get $heights outer] ? "inner" : "outer"}]
    dict lappend columns $column $inst
    dict set heights $column [expr {[dict get $heights $column] + [lindex [macro_size $inst] 1]}]
  }
  return $columns
}

# Stack macros from a start height, up or down, with a halo on both sides of
# each gap. Returns the height reached.
proc stack {insts x_of start direction orient} {
  global macro_step halo
  set y $start
  foreach inst $insts {
    lassign [macro_size $inst] width height
    if {$direction eq "up"} {
      set bottom [snap $y $macro_step up]
      set y [expr {$bottom + $height + 2 * $halo}]
    } else {
      set bottom [snap [expr {$y - $height}] $macro_step]
      set y [expr {$bottom - 2 * $halo}]
    }
    place_macro -macro_name [$inst getName] -location [list [apply $x_of $width] $bottom] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
  return $y
}

proc column_width {insts} {
  set width 0
  foreach inst $insts {
    set width [expr {max($width, [lindex [macro_size $inst] 0])}]
  }
  return $width
}

set columns {}
foreach engine [lsort -integer [dict keys $engines]] {
  dict set columns $engine [split_columns [dict get $engines $engine]]
}

# The outer columns' widths set where the inner columns stand.
set west_outer [expr {max([column_width [dict get $columns 0 outer]], [column_width [dict get $columns 1 outer]])}]
set east_outer [expr {max([column_width [dict get $columns 2 outer]], [column_width [dict get $columns 3 outer]])}]
# The inner west column stands a whole number of 2.16 um steps from the
# outer one, so that its pins meet the M5 tracks and the SRAM grid's straps
# as the outer column's do. At 32.67 um apart the router left 900 spacing
# faults where wires reached the pins of its register-file macros.
set west_inner_x [expr {$core_left + [snap [expr {$west_outer + $channel}] $macro_step up]}]
set east_inner_right [snap [expr {$core_right - $east_outer - $channel}] $site_width]

set west_outer_x [list width [list expr $core_left]]
set west_inner [list width [list expr $west_inner_x]]
set east_outer_x [list width [list expr {[snap [expr {$::core_right - $width}] $::site_width]}]]
set east_inner [list width [list expr {[snap [expr {$::east_inner_right - $width}] $::site_width]}]]

# The east third of the south edge stays free for the ECO, so the east
# columns start above that strip, the output FIFO lowest.
set east_floor [expr {$core_bottom + $::env(ECO_KEEPOUT_DEPTH)}]

foreach {engine side} {0 west 1 west 2 east 3 east} {
  set north [expr {$engine % 2 == 0}]
  set orient [expr {$side eq "west" ? "MY" : "R0"}]
  set start [expr {$north ? $core_top : ($side eq "east" ? $east_floor : $core_bottom)}]
  set direction [expr {$north ? "down" : "up"}]
  set outer_x [expr {$side eq "west" ? $west_outer_x : $east_outer_x}]
  set inner_x [expr {$side eq "west" ? $west_inner : $east_inner}]
  if {$engine == 3} {
    set start [stack [list [dict get $fifos output]] $inner_x $east_floor up R0]
    stack [dict get $columns $engine inner] $inner_x $start up R0
    stack [dict get $columns $engine outer] $outer_x $east_floor up R0
    continue
  }
  stack [dict get $columns $engine outer] $outer_x $start $direction $orient
  stack [dict get $columns $engine inner] $inner_x $start $direction $orient
}

# The input FIFO sits in the west inner column halfway up, by the loader.
lassign [macro_size [dict get $fifos input]] width height
stack [list [dict get $fifos input]] $west_inner [expr {$core_bottom + ($core_height - $height) / 2}] up MY

# PINS
# The bus crosses north to south on M5 in a band centred on the die, bit i in
# and out at the same x. West and east pins are on M6, which passes over the
# SRAM columns.
set bus_pitch [expr {$::env(BUS_PIN_TRACKS) * 0.048}]
set bus_width [expr {512 * $bus_pitch}]
set bus_left [snap [expr {($die_width - $bus_width) / 2}] 0.048]
for {set bit 0} {$bit < 512} {incr bit} {
  set x [expr {$bus_left + 0.012 + $bit * $bus_pitch}]
  place_pin -pin_name "dac_bus_in\[$bit\]" -layer $::env(PIN_LAYER_VERTICAL) -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "dac_bus_out\[$bit\]" -layer $::env(PIN_LAYER_VERTICAL) -location [list $x 0] -force_to_die_boundary
}

# Place a list of ports on a side edge, centred on a height, a few tracks apart.
proc place_side {ports edge_x centre} {
  set pitch [expr {4 * 0.064}]
  set first [expr {$centre - ([llength $ports] - 1) * $pitch / 2}]
  set y [expr {[snap $first 0.064] + 0.016}]
  foreach port $ports {
    place_pin -pin_name $port -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $edge_x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

set west_ports [port_names {sym_in_* scan_* rst_n clk axi_clk axi_rst_n s_axil_*}]
place_side $west_ports 0 [expr {$die_height / 2}]
set east_ports [port_names {sym_out_*}]
place_side $east_ports $die_width [expr {$die_height / 6}]

# BUS STAGES
# Stage 1 is fenced under the north pins and stage 2 over the south pins, as
# the placer would otherwise spread each pair evenly down the die.
set depth $::env(BUS_STAGE_DEPTH)
set fence_left [snap [expr {$bus_left - 2}] $site_width]
set fence_right [snap [expr {$bus_left + $bus_width + 2}] $site_width up]
foreach {stage pattern bottom} [list \
    north_stage {^u_bus_stages\W+north_stage} [snap [expr {$core_top - $depth}] $row_height] \
    south_stage {^u_bus_stages\W+bus_out} $core_bottom] {
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($fence_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($fence_right * $dbu)}] [expr {round(($bottom + $depth) * $dbu)}]
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_CELL) && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "bus fence $stage: $members flops"
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
