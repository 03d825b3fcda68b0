# LIBRARIES
# One corner a session, as sign-off times them. The SRAM views exist at one
# corner only and are read unchanged at every corner.
set corner $::env(CORNER)
switch -- $corner {
  SS { set lib_files $::env(SLOW_LIB_FILES) }
  FF { set lib_files $::env(FAST_LIB_FILES) }
  TT { set lib_files [lmap lib $::env(SLOW_LIB_FILES) {string map {_SS_ _TT_} $lib}] }
  default { error "crossing: CORNER must be SS, TT or FF, not $corner" }
}
foreach lib $lib_files {
  read_liberty $lib
}

# DESIGN AND WIRES
# The constraints come after the wires, since the port delays count from
# the mean clock arrival on them.
read_db $::env(INPUT_DB)
if {![file exists $::env(SPEF_IN)]} {
  error "crossing: no SPEF at $::env(SPEF_IN)"
}
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CROSSING SLACK
# Register to register only. The ports are timed against their own clock at
# the top level, which moves with that clock's pin.
proc worst_crossing {from to side} {
  set ends [find_timing_paths -from [all_registers -clock $from -clock_pins] \
    -to [all_registers -clock $to -data_pins] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "crossing: no $side path from $from to $to"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {$slack eq "" || abs($slack) > 1e6} {
    error "crossing: $side path from $from to $to is not timed"
  }
  return [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

puts [format "%-6s %-16s %-6s %9s  %s" corner crossing check "slack ps" "worst path"]
foreach {from to} {axi_clk clk clk axi_clk} {
  foreach side {max min} {
    lassign [worst_crossing $from $to $side] slack start end
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst($from,$side) $slack
    puts [format "%-6s %-16s %-6s %+9.1f  %s -> %s" $corner "$from to $to" $check $slack $start $end]
  }
}

# COVERED SKEW
# If axi_clk reaches its pin d later than clk, the crossing into clk loses d
# of setup and the crossing into axi_clk loses d of hold, and the other way
# round if it comes earlier.
set axi_later [expr {min($worst(axi_clk,max), $worst(clk,min))}]
set axi_earlier [expr {min($worst(clk,max), $worst(axi_clk,min))}]
puts [format "%-6s covered skew: axi_clk later than clk by up to %.1f ps, earlier by up to %.1f ps" \
  $corner $axi_later $axi_earlier]
