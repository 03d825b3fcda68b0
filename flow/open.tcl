# LIBRARIES
# Stages repair at the slow corner. The last hold repair and its report load
# the fast corner beside it, and each corner then reads the SPEF for itself.
if {[info exists ::env(FAST_CORNER)]} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Extracted wires reach the timer only through a SPEF that is read back.
proc read_extracted {spef} {
  if {[info exists ::env(FAST_CORNER)]} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  } else {
    read_spef $spef
  }
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# A timing report on extracted wires reads the constraints only after the
# extraction, as sign-off does, since the port delays count from the mean
# clock arrival that the extraction changes.
if {![info exists ::env(SDC_AFTER_EXTRACTION)]} {
  read_sdc $::env(SDC_FILE)
}
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# ELECTRICAL REPAIR WITH THE TEST ENABLE FREE
# The functional mode holds scan_en at 0 and the shift mode at no value, but
# slew and capacitance limits hold in every mode. A net held by case analysis
# gets no slew in the timer, so repair would leave scan_en's long wires alone
# (sign-off found 110 of its pins over 320 ps). Repair therefore runs with the
# case analysis on scan_en taken off, and the constraints are read again.
proc repair_design_test_free {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  read_sdc $::env(SDC_FILE)
}

# Settings that belong to one layout tool come from its own hook.
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
