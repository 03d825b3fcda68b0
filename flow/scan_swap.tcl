set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_enable [$block findNet scan_en]

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SCAN_FLOP)} {
    lappend flops $inst
  } elseif {[string match DFF* $master]} {
    error "scan swap: [$inst getName] is a $master, which has no scan twin"
  }
}

# Each flop is rebuilt as the scan cell under its own name, with the same
# clock, data and output nets, because the two cells differ in pin count and
# the database refuses a new master. The scan enable joins the port now, the
# scan input at stitching.
foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops now $::env(SCAN_CELL)"
