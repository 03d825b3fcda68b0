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

# Setup repair on global routes changes only the cells of failing paths.
# Without this the tool first sizes every cell together: on one layout that
# swapped 119,909 cells to another threshold voltage, for 84 failing ends,
# and took the SLVT share from 19.7% to 27.1%.
set ::grt_repair_options {-few_cells}
