# CLOCKS

# clk is written as exactly half of axi_clk. With 666.7 against 1333.3 the
# edges would drift apart by 0.1 ps a cycle and the timer would find
# crossings only fractions of a picosecond apart.
create_clock -name clk -period 666.65 -waveform {0 333.325} [get_ports clk]

# axi_clk is clk divided by 2 outside the block, with rising edges aligned,
# so both clocks start at 0 and every path between them is timed.
create_clock -name axi_clk -period 1333.3 -waveform {0 666.65} [get_ports axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views exist at one corner only, so their arcs take 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST CONTROL
# scan_en is low in functional operation. Holding it there takes its tree to
# every flop and clock gate out of the 1.5 GHz analysis, and the shift mode
# times it at the scan clock.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Symbol ports, which move to 320 ps in and 347 ps out for the ECO
if {![info exists ::sym_in_delay]} { set ::sym_in_delay 267 }
if {![info exists ::sym_out_delay]} { set ::sym_out_delay 267 }
set sym_inputs [get_ports {sym_in_valid sym_in_data[*] sym_out_ready}]
set_input_delay {*}$core -max $::sym_in_delay $sym_inputs
set_input_delay {*}$core -min 0 $sym_inputs
set sym_outputs [get_ports {sym_in_ready sym_out_valid sym_out_data[*]}]
set_output_delay {*}$core -max $::sym_out_delay $sym_outputs
set_output_delay {*}$core -min 0 $sym_outputs

# Pass-through bus
set_input_delay {*}$core -max 300 [get_ports {dac_bus_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {dac_bus_in[*]}]
set_output_delay {*}$core -max 300 [get_ports {dac_bus_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {dac_bus_out[*]}]

# AXI4-Lite slave and its reset
set axi_inputs [get_ports -filter "direction == input" {s_axil_* axi_rst_n}]
set_input_delay {*}$axi -max 667 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$axi -max 667 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Core reset and scan ports
set core_controls [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core -max 267 $core_controls
set_input_delay {*}$core -min 0 $core_controls
set_output_delay {*}$core -max 267 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
