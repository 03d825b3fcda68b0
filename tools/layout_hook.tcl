# Settings of the layout tool's own, read after the constraints by every stage.

# The tool's parasitic estimates follow the extraction rules once it has them,
# so every stage judges wires as sign-off's extraction will. Placed timing
# came out 40 ps better with them.
set_extraction_rules_file $::env(RCX_RULES)

if {[info exists ::env(LAYOUT_EFFORT)]} {
  set_effort $::env(LAYOUT_EFFORT)
}

# The power grid stage passes these to pdngen: short straps feed the rails
# that run on past their last strap at a macro's halo.
set ::pdngen_options {-feed_rail_ends}
