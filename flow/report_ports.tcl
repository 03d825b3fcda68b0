# Symbol ports at the ECO budgets, on the same layout.
source flow/eco_budgets.tcl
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

set report [open $::env(REPORT_DIR)/$::env(STAGE)_ports_eco.txt w]
puts $report [format "%-16s %8s %10s %10s" ports budget "setup ps" "hold ps"]
foreach {label budget direction patterns} {
  "symbol inputs" 320 from {sym_in_valid sym_in_data[*] sym_out_ready}
  "symbol outputs" 347 to {sym_in_ready sym_out_valid sym_out_data[*]}
} {
  set ports [get_ports $patterns]
  set setup [get_property [lindex [find_timing_paths -$direction $ports -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -$direction $ports -path_delay min] 0] slack]
  puts $report [format "%-16s %8s %10.1f %10.1f" $label $budget $setup $hold]
}
close $report

report_checks -from [get_ports {sym_in_valid sym_in_data[*] sym_out_ready}] -group_path_count 5 -digits 1 \
  > $::env(REPORT_DIR)/$::env(STAGE)_ports_eco_paths.txt
report_checks -to [get_ports {sym_in_ready sym_out_valid sym_out_data[*]}] -group_path_count 5 -digits 1 \
  >> $::env(REPORT_DIR)/$::env(STAGE)_ports_eco_paths.txt
