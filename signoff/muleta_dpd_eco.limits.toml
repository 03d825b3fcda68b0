# The ECO revision: the base limits with the symbol port budgets of the next top-level floorplan.
kind = "block"
kit = "asap7"
cells = 156000                 # twice the planned 78,000 placed cells

[limits]
ir_drop_pct = 2                # per rail, at the slow corner

[routing]
top_layer = "M7"               # M8 and M9 carry the top level's power

[power]
corner = "SS"
macro_mw.fakeram7_64x28 = 2.0       # 64-word SRAM, estimate
macro_mw.fakeregfile_128x64 = 3.0   # 128-word SRAM, estimate
macro_mw.fakeram7_128x64 = 3.0      # 128-word SRAM, estimate

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667             # 1.5 GHz core clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.3333             # 750 MHz, clk divided by 2
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.020]

# PORTS, FUNCTIONAL MODE

[[timing.port]]
name = "sym_in_*"
modes = ["func"]
input_ns = [0.0, 0.320]        # 48% of the clk period: the framer moves farther away
output_ns = [0.0, 0.267]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sym_out_*"
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.347]       # 52% of the clk period: the output moves to the east third of the south edge
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dac_bus_*"
modes = ["func"]
input_ns = [0.0, 0.300]        # 45% of the clk period
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.667]        # 50% of the axi_clk period
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.267]        # rst_n, clocks and the scan ports
output_ns = [0.0, 0.267]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# PORTS, SCAN SHIFT MODE

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]          # 40% of the shift period
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT

[[goal]]
figure = "bench_cycles_per_symbol"
max = 13.72                    # 109 MBd at 1.5 GHz with four engines
