# Settings of the layout tool's own, read after the constraints by every stage.

# The tool's parasitic estimates follow the extraction rules once it has them.
# Without them the clock tree was balanced on estimates that put its latency
# 100 to 250 ps above the extracted one, and 150 ps of skew came out after
# routing.
set_extraction_rules_file $::env(RCX_RULES)

if {[info exists ::env(LAYOUT_EFFORT)]} {
  set_effort $::env(LAYOUT_EFFORT)
}
