# EXTRACTION IN THE OPEN LAYOUT TOOL
# The layout tool's own extractor spreads a long wire's capacitance along
# it, and the open extractor that sign-off runs lumps a straight run into
# one segment with its coupling at one end. On the long wires of the gated
# clock trees that made the open extraction's clock arrivals up to 17 ps
# later (run open_extraction), enough to turn hold on scan inputs whose
# two flops sit on different gated branches. The last hold repair therefore
# reads wires extracted here, from the layout's DEF, by the same rules and
# the same via resistance.
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# One library sets the unit in which the kit states the via resistance.
read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
read_def $::env(INPUT_DEF)
source flow/extraction.tcl
extract_wires $::env(OUTPUT_SPEF)
