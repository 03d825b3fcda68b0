{
 "top": "muleta_dpd",
 "files": [
  "rtl/dpd_axil_slave.sv",
  "rtl/dpd_bus_stages.sv",
  "rtl/dpd_clock_gate.sv",
  "rtl/dpd_cmul.sv",
  "rtl/dpd_drain.sv",
  "rtl/dpd_engine.sv",
  "rtl/dpd_fifo.sv",
  "rtl/dpd_loader.sv",
  "rtl/dpd_mul.sv",
  "rtl/dpd_port_slice.sv",
  "rtl/dpd_primer.sv",
  "rtl/dpd_ram_128x64.sv",
  "rtl/dpd_ram_64x28.sv",
  "rtl/dpd_regfile.sv",
  "rtl/dpd_regfile_128x64.sv",
  "rtl/dpd_reset_tree.sv",
  "rtl/dpd_response.sv",
  "rtl/muleta_dpd.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6667,
   "target_ns": 0.6667
  },
  {
   "port": "axi_clk",
   "period_ns": 1.3333,
   "target_ns": 1.3333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "muleta_dpd_tb",
  "files": [
   "tb/tb_axil_master.sv",
   "tb/tb_symbol_source.sv",
   "tb/tb_symbol_sink.sv",
   "tb/muleta_dpd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=bypass",
   "+test=enable",
   "+test=flush",
   "+test=reset",
   "+test=axi_reset",
   "+test=config",
   "+test=backpressure",
   "+test=axi_same_cycle",
   "+test=passes",
   "+test=reset_meet"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/muleta_model.py",
 "macros": [
  "rtl/macros/fakeram7_64x28.sv",
  "rtl/macros/fakeram7_128x64.sv",
  "rtl/macros/fakeregfile_128x64.sv",
  "rtl/macros/ICGx1_ASAP7_75t_R.sv"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_symbol",
  "claimed": 13.714
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Real-time Iterative Pre-distortion in Commercial DVBS2X Satellite Modulator, sections II-A and II-B"
  ]
 }
}
