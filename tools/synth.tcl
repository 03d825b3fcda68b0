# LIBRARIES
# Standard cells come first, so their ps and fF set the units of the run.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# SOURCES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules in place, so cells can be counted by unit.
set_keep_hierarchy -in_place $::env(KEEP_MODULES)

set rtl_options [list -top $::env(TOP)]
foreach parameter $::env(PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design

# The clock gates of the RTL stay as instantiated cells.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -effort $::env(EFFORT)

file mkdir $::env(REPORT_DIR)
report_results > $::env(REPORT_DIR)/synth_results.txt
report_cell_usage > $::env(REPORT_DIR)/synth_cells.txt
report_checks -path_count 20 -group_path_count 20 > $::env(REPORT_DIR)/synth_paths.txt
report_estimate > $::env(REPORT_DIR)/synth_estimate.txt
write_netlist $::env(NETLIST)
