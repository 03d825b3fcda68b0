source flow/open.tcl
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)
set stage $::env(STAGE)

# PATHS
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt

# SLACK BY CLOCK
# Endpoints are the data pins of each clock's registers and the outputs
# that the constraints time against it.
set summary [open $report_dir/${stage}_timing.txt w]
puts $summary [format "%-8s %10s %12s %8s %10s %12s %8s" clock "WNS ps" "TNS ps" failing "hold WNS" "hold TNS" failing]
foreach clock {clk axi_clk} {
  set endpoints [all_registers -clock $clock -data_pins]
  foreach port [all_outputs] {
    set on_axi [string match s_axil_* [get_full_name $port]]
    if {$on_axi == ($clock eq "axi_clk")} {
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

report_design_area
