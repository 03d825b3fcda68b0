rtl/dpd_axil_slave.sv
rtl/dpd_bus_stages.sv
rtl/dpd_clock_gate.sv
rtl/dpd_cmul.sv
rtl/dpd_drain.sv
rtl/dpd_engine.sv
rtl/dpd_fifo.sv
rtl/dpd_loader.sv
rtl/dpd_mul.sv
rtl/dpd_port_slice.sv
rtl/dpd_primer.sv
rtl/dpd_ram_128x64.sv
rtl/dpd_ram_64x28.sv
rtl/dpd_regfile.sv
rtl/dpd_regfile_128x64.sv
rtl/dpd_reset_tree.sv
rtl/dpd_response.sv
rtl/muleta_dpd.sv
rtl/macros/ICGx1_ASAP7_75t_R.sv
rtl/macros/fakeram7_128x64.sv
rtl/macros/fakeram7_64x28.sv
rtl/macros/fakeregfile_128x64.sv
tests/four_state/four_state_tb.sv
