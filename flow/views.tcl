set ::clock_tree_built 1

# One corner a session: with two loaded, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the top level.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# PARASITICS
# The views carry the open extraction of the final layout (SPEF_IN), the
# wires that the final reports and sign-off time, so that the top level
# sees the clock arrivals that the block was closed on.
if {![file exists $::env(SPEF_IN)]} {
  error "views: no SPEF at $::env(SPEF_IN)"
}
set spef $view_dir/$::env(DESIGN_NAME).spef
if {$corner eq "slow"} {
  file copy -force $::env(SPEF_IN) $spef
}
read_spef $spef

# CONSTRAINTS
# The functional constraints are read without their set_driving_cell line,
# which the model would otherwise count into every input arc.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set view_sdc [open $view_dir/view_constraints.sdc w]
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $view_sdc $line
}
close $view_sdc
if {$dropped != 1} {
  error "views: expected one set_driving_cell line in $::env(SDC_FILE), found $dropped"
}
read_sdc $view_dir/view_constraints.sdc

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view_dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_sdc -no_timestamp $view_dir/$::env(DESIGN_NAME).sdc
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
