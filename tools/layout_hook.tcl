# Settings of the layout tool's own, read after the constraints by every stage.
if {[info exists ::env(LAYOUT_EFFORT)]} {
  set_effort $::env(LAYOUT_EFFORT)
}
