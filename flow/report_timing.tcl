# After the tree, clocks are propagated and the port delays follow its mean.
if {[info exists ::env(CLOCKS_PROPAGATED)]} {
  set ::clock_tree_built 1
}
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extraction"} {
  set ::env(SDC_AFTER_EXTRACTION) 1
}
source flow/open.tcl
source flow/extraction.tcl
if {[info exists ::env(CLOCKS_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
# Extracted wires reach the timer only through a SPEF that is read back.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extraction"} {
  set spef [file rootname $::env(INPUT_DB)].spef
  read_wires $spef
  read_sdc $::env(SDC_FILE)
} elseif {[info exists ::env(PARASITICS)]} {
  estimate_parasitics -$::env(PARASITICS)
} else {
  estimate_parasitics -placement
}

set report_dir $::env(REPORT_DIR)
set stage $::env(STAGE)

# PATHS
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/${stage}_hold_paths.txt
# Limits hold in every mode, so scan_en's net is judged released here too.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt
read_sdc $::env(SDC_FILE)

# SLACK BY CLOCK
# Endpoints are the data pins of each clock's registers and the outputs
# that the constraints time against it.
set summary [open $report_dir/${stage}_timing.txt w]
puts $summary [format "%-8s %10s %12s %8s %10s %12s %8s" clock "WNS ps" "TNS ps" failing "hold WNS" "hold TNS" failing]
# The scan clock of the shift mode takes every output.
set clock_names {}
foreach clock_object [all_clocks] {
  lappend clock_names [get_name $clock_object]
}
foreach clock $clock_names {
  set endpoints [all_registers -clock $clock -data_pins]
  foreach port [all_outputs] {
    set on_axi [string match s_axil_* [get_full_name $port]]
    if {$clock eq "axi_clk" ? $on_axi : ($clock eq "clk" ? !$on_axi : 1)} {
      lappend endpoints $port
    }
  }
  foreach side {max min} {
    set worst($side) 1e9
    set total($side) 0.0
    set failing($side) 0
    foreach pin $endpoints {
      set slack [get_property $pin slack_$side]
      if {$slack eq "" || $slack > 1e20} {
        continue
      }
      set worst($side) [expr {min($worst($side), $slack)}]
      if {$slack < 0} {
        set total($side) [expr {$total($side) + $slack}]
        incr failing($side)
      }
    }
  }
  puts $summary [format "%-8s %10.1f %12.1f %8d %10.1f %12.1f %8d" $clock \
    $worst(max) $total(max) $failing(max) $worst(min) $total(min) $failing(min)]
}
puts $summary ""
puts $summary "design WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $summary

# CLOCK ARRIVALS
# Insertion delay and spread per clock over every register and macro clock
# pin, each pin at the middle of its early and late arrival, and the port
# registers' distance from the mean, which the port budgets count from. With
# two corners loaded the arrivals would mix them, so this is left out there.
if {[info exists ::env(CLOCKS_PROPAGATED)] && ![info exists ::env(FAST_CORNER)]} {
  set data_inputs [get_ports -filter "direction == input" {sym_* dac_bus_in* s_axil_* rst_n axi_rst_n scan_in*}]
  set port_sinks [concat \
    [get_fanout -from $data_inputs -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]
  set port_cells {}
  foreach pin $port_sinks {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set clocks_report [open $report_dir/${stage}_clocks.txt w]
  puts $clocks_report [format "%-8s %7s %9s %9s %9s %9s %9s %14s" clock pins "min ps" "mean ps" "max ps" \
    "spread ps" "port regs" "port off ps"]
  foreach clock $clock_names {
    set arrivals {}
    set port_arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        continue
      }
      set middle [expr {($late + $early) / 2.0}]
      lappend arrivals $middle
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_arrivals $middle
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set port_offset 0.0
    foreach arrival $port_arrivals {
      if {abs($arrival - $mean) > abs($port_offset)} {
        set port_offset [expr {$arrival - $mean}]
      }
    }
    puts $clocks_report [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f %9d %+14.1f" $clock [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      [llength $port_arrivals] $port_offset]
  }
  close $clocks_report
}

# WORST SLACK BY UNIT
# Registers are grouped by their instance path down to the unit (the engine's
# parts by their own name), so a miss in one unit is not hidden behind another.
proc unit_of {name} {
  set parts [split [regsub -all {\\} $name ""] /]
  if {[llength $parts] < 2} {
    return top
  }
  set unit [lindex $parts 0]
  if {[string match gen_engine* $unit] && [llength $parts] > 2 && [regexp {^u_\w+$} [lindex $parts 1]]} {
    append unit /[lindex $parts 1]
  }
  return $unit
}
array set unit_worst {}
array set unit_failing {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} {
    continue
  }
  set unit [unit_of [get_full_name $pin]]
  if {![info exists unit_worst($unit)]} {
    set unit_worst($unit) $slack
    set unit_failing($unit) 0
  }
  set unit_worst($unit) [expr {min($unit_worst($unit), $slack)}]
  if {$slack < 0} {
    incr unit_failing($unit)
  }
}
set by_unit [open $report_dir/${stage}_units.txt w]
puts $by_unit [format "%-40s %10s %8s" unit "WNS ps" failing]
foreach unit [lsort [array names unit_worst]] {
  puts $by_unit [format "%-40s %10.1f %8d" $unit $unit_worst($unit) $unit_failing($unit)]
}
close $by_unit

# The worst paths inside the first engine, which the top's worst paths can hide.
report_checks -path_delay max -to [get_pins -hierarchical gen_engine\[0\].u_engine/*/D] \
  -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/${stage}_engine_paths.txt

report_design_area
