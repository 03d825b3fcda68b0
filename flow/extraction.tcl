# VIA RESISTANCE FOR EXTRACTION
# The kit's RC settings (SETRC_FILE, sourced by open.tcl) give each via
# layer's resistance in the libraries' unit, kilo-ohms, and the same number
# lands in the database, whose cut resistances the extractor and the drop
# analysis read as ohms. Extracted vias were therefore a thousand times too
# light: on the final layout of run ir_columns the clock reached one scan
# flop 18 ps and its capture flop 33 ps earlier than on sign-off's
# extraction, and hold at FF on 9 scan inputs read +10.0 ps where sign-off
# read -3.4 ps. Every step that extracts wires or solves the grid first
# sets the cut layers to the kit's values in ohms, read from the same file,
# whatever the database held before.
proc cuts_in_ohms {} {
  set scale [sta::unit_scale resistance]
  set tech [ord::get_db_tech]
  set file [open $::env(SETRC_FILE)]
  set text [read $file]
  close $file
  set count 0
  foreach {- layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      continue
    }
    $cut setResistance [expr {$value * $scale}]
    incr count
  }
  if {$count == 0} {
    error "extraction: no via resistance found in $::env(SETRC_FILE)"
  }
  puts "extraction: $count via layers in ohms, V1 [[$tech findLayer V1] getResistance]"
}

# Extracts the routed wires into a SPEF file, vias in ohms.
proc extract_wires {spef} {
  cuts_in_ohms
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Wires for the timer: those of the open extraction named by SPEF_IN
# (extract_open.tcl), which reads them as sign-off does, or else wires
# extracted here into spef. Either way they reach the timer through a SPEF.
proc read_wires {spef} {
  if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
    if {![file exists $::env(SPEF_IN)]} {
      error "extraction: no SPEF at $::env(SPEF_IN)"
    }
    puts "extraction: wires of $::env(SPEF_IN)"
    read_extracted $::env(SPEF_IN)
    return
  }
  extract_wires $spef
  read_extracted $spef
}
