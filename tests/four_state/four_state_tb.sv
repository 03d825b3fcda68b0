`timescale 1ns/1ps

module four_state_tb;

  localparam int ENGINES = 4;

  localparam logic [11:0] STATUS   = 12'h008;
  localparam logic [11:0] ID       = 12'h00c;
  localparam logic [31:0] ID_VALUE = 32'h4d44_0100;
  localparam logic [1:0]  OKAY     = 2'b00;

  localparam int HANDSHAKE_LIMIT = 64;       // axi_clk cycles

  function automatic int plusarg(string name, int fallback);
    int value = fallback;
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  int     reset_cycles = plusarg("reset_cycles", 4);       // rst_n low
  int     judged_cycles = plusarg("judged_cycles", 400);   // after H0
  longint watchdog = judged_cycles + 1000;                 // clk edges

  // PORTS

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         sym_in_valid = 1'b0;
  logic         sym_in_ready;
  logic [31:0]  sym_in_data = '0;
  logic         sym_out_valid;
  logic         sym_out_ready = 1'b1;
  logic [31:0]  sym_out_data;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [511:0] dac_bus_in = '0;
  logic [511:0] dac_bus_out;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  muleta_dpd #(.ENGINES(ENGINES)) dut (.*);

  // CLOCKS

  longint cycle = 0;                         // clk rising edges so far
  longint axi_cycle = 0;                     // axi_clk rising edges so far

  // axi_clk rises with clk at odd edges
  initial forever begin
    #0.334;
    cycle++;
    if (cycle[0])
      axi_cycle++;
    clk = 1'b1;
    axi_clk = cycle[0];
    #0.333;
    clk = 1'b0;
  end

  // FAILURES

  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= 20)
      $error("%s", message);
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("first failure of %0d: %s", failures, first_failure);
      $display("FOUR STATE FAIL");
    end
    $finish;
  endfunction

  // RESET EDGES
  // E0 and H0 are the clk edges that first sample rst_n low and high again,
  // A0 and AH0 the same for axi_rst_n on axi_clk.

  clocking core_cb @(posedge clk);
    input rst_n, sym_in_ready, sym_out_valid, sym_out_data, dac_bus_out, scan_out;
  endclocking

  clocking axi_cb @(posedge axi_clk);
    input axi_rst_n, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
          s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp;
  endclocking

  longint core_reset_edge = -1;              // E0
  longint core_release_edge = -1;            // H0
  longint axi_reset_edge = -1;               // A0
  longint axi_release_edge = -1;             // AH0
  longint ready_rise_edge = -1;
  bit     gates_judged = 1'b0;
  int     gates_watched = 0;
  int     early_unknown_edges = 0;

  always @(core_cb) begin
    if (core_reset_edge < 0 && core_cb.rst_n === 1'b0)
      core_reset_edge = cycle;
    if (core_reset_edge >= 0 && core_release_edge < 0 && core_cb.rst_n === 1'b1)
      core_release_edge = cycle;
  end

  always @(axi_cb) begin
    if (axi_reset_edge < 0 && axi_cb.axi_rst_n === 1'b0)
      axi_reset_edge = axi_cycle;
    if (axi_reset_edge >= 0 && axi_release_edge < 0 && axi_cb.axi_rst_n === 1'b1)
      axi_release_edge = axi_cycle;
  end

  // Gated clocks are judged from E0 + 1. A gate whose latched enable is
  // still unknown then gives 0-to-X edges, which the flops behind it take as
  // rising edges, so their reset would pass here and fail on silicon.
  initial begin
    wait (core_reset_edge >= 0);
    @(negedge clk);
    gates_judged = 1'b1;
  end

  function automatic string core_edge_name();
    if (core_release_edge < 0)
      return $sformatf("clk edge %0d (E0 + %0d)", cycle, cycle - core_reset_edge);
    return $sformatf("clk edge %0d (H0 + %0d)", cycle, cycle - core_release_edge);
  endfunction

  // CORE PORTS
  // sym_out_valid clears one edge after E0, which matters for a reset of a
  // single cycle.

  always @(core_cb) begin
    if (core_release_edge >= 0 && cycle >= core_reset_edge + 2) begin
      if ($isunknown(core_cb.sym_in_ready))
        fail($sformatf("sym_in_ready is %b sampled at %s", core_cb.sym_in_ready, core_edge_name()));
      if ($isunknown(core_cb.sym_out_valid))
        fail($sformatf("sym_out_valid is %b sampled at %s", core_cb.sym_out_valid, core_edge_name()));
      if ($isunknown(core_cb.scan_out))
        fail($sformatf("scan_out is %b sampled at %s", core_cb.scan_out, core_edge_name()));
      if (core_cb.sym_out_valid === 1'b1 && $isunknown(core_cb.sym_out_data))
        fail($sformatf("sym_out_data is %h with sym_out_valid high sampled at %s",
                       core_cb.sym_out_data, core_edge_name()));
      if ($isunknown(core_cb.dac_bus_out))
        fail($sformatf("dac_bus_out has unknown bits sampled at %s", core_edge_name()));
      if (ready_rise_edge < 0 && core_cb.sym_in_ready === 1'b1) begin
        ready_rise_edge = cycle - 1;
        $display("sym_in_ready rose at clk edge %0d (H0 + %0d)",
                 ready_rise_edge, ready_rise_edge - core_release_edge);
      end
    end
  end

  // AXI PORTS

  function automatic string axi_edge_name();
    return $sformatf("axi_clk edge %0d (AH0 + %0d, clk edge %0d)",
                     axi_cycle, axi_cycle - axi_release_edge, cycle);
  endfunction

  always @(axi_cb) begin
    if (axi_release_edge >= 0 && axi_cycle > axi_release_edge) begin
      if ($isunknown(axi_cb.s_axil_awready))
        fail($sformatf("s_axil_awready is %b sampled at %s", axi_cb.s_axil_awready, axi_edge_name()));
      if ($isunknown(axi_cb.s_axil_wready))
        fail($sformatf("s_axil_wready is %b sampled at %s", axi_cb.s_axil_wready, axi_edge_name()));
      if ($isunknown(axi_cb.s_axil_bvalid))
        fail($sformatf("s_axil_bvalid is %b sampled at %s", axi_cb.s_axil_bvalid, axi_edge_name()));
      if ($isunknown(axi_cb.s_axil_arready))
        fail($sformatf("s_axil_arready is %b sampled at %s", axi_cb.s_axil_arready, axi_edge_name()));
      if ($isunknown(axi_cb.s_axil_rvalid))
        fail($sformatf("s_axil_rvalid is %b sampled at %s", axi_cb.s_axil_rvalid, axi_edge_name()));
      if (axi_cb.s_axil_bvalid === 1'b1 && $isunknown(axi_cb.s_axil_bresp))
        fail($sformatf("s_axil_bresp is %b with s_axil_bvalid high sampled at %s",
                       axi_cb.s_axil_bresp, axi_edge_name()));
      if (axi_cb.s_axil_rvalid === 1'b1 && $isunknown({axi_cb.s_axil_rresp, axi_cb.s_axil_rdata}))
        fail($sformatf("s_axil_rresp %b, s_axil_rdata %h with s_axil_rvalid high sampled at %s",
                       axi_cb.s_axil_rresp, axi_cb.s_axil_rdata, axi_edge_name()));
    end
  end

  // AXI READ
  // Inputs change at clk falling edges, away from both clocks' rising edges.

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit answered);
    int waited;

    answered = 1'b0;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;

    waited = 0;
    do begin
      @(axi_cb);
      waited++;
    end while (axi_cb.s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    if (waited >= HANDSHAKE_LIMIT) begin
      fail($sformatf("no s_axil_arready for address %h within %0d axi_clk cycles",
                     address, HANDSHAKE_LIMIT));
      return;
    end

    waited = 0;
    do begin
      @(axi_cb);
      waited++;
    end while (axi_cb.s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (waited >= HANDSHAKE_LIMIT) begin
      fail($sformatf("no s_axil_rvalid for address %h within %0d axi_clk cycles",
                     address, HANDSHAKE_LIMIT));
      return;
    end
    data = axi_cb.s_axil_rdata;
    response = axi_cb.s_axil_rresp;
    answered = 1'b1;
  endtask

  task automatic check_read(input string name, input logic [11:0] address,
                            input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;

    axi_read(address, data, response, answered);
    if (!answered)
      return;
    $display("read %s: rresp %b, rdata %h at %s", name, response, data, axi_edge_name());
    if ($isunknown(response) || $isunknown(data))
      fail($sformatf("read of %s answered rresp %b, rdata %h at %s",
                     name, response, data, axi_edge_name()));
    else if (response !== OKAY)
      fail($sformatf("read of %s answered rresp %b at %s", name, response, axi_edge_name()));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %s answered %h, expected %h at %s",
                     name, data, expected, axi_edge_name()));
  endtask

  // SEQUENCE

  initial begin
    // Both resets are low from the first edge. Edges with the resets high
    // before them would let an if on an unknown condition take its else
    // branch and clear a flop that has lost its reset.
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    wait (core_release_edge >= 0 && axi_release_edge >= 0);
    $display("rst_n: E0 clk edge %0d, H0 clk edge %0d; axi_rst_n: A0 axi_clk edge %0d, AH0 axi_clk edge %0d",
             core_reset_edge, core_release_edge, axi_reset_edge, axi_release_edge);
    $display("%0d clock gates watched from clk edge %0d, %0d unknown edges on them before",
             gates_watched, core_reset_edge + 1, early_unknown_edges);
    if (gates_watched == 0)
      fail("no clock gate found to watch");
    repeat (judged_cycles) @(negedge clk);

    check_read("ID", ID, ID_VALUE, '1);
    check_read("STATUS", STATUS, '0, '0);
    repeat (16) @(negedge clk);

    if (ready_rise_edge < 0)
      $display("sym_in_ready stayed low");
    finish_run();
  end

  // WATCHDOG

  initial begin
    wait (cycle >= watchdog);
    fail($sformatf("watchdog expired at clk edge %0d", cycle));
    finish_run();
  end

endmodule

// GATED CLOCK WATCH

module four_state_gate_watch (
  input logic gclk
);

  initial four_state_tb.gates_watched++;

  always @(gclk)
    if ($isunknown(gclk)) begin
      if (four_state_tb.gates_judged)
        four_state_tb.fail($sformatf("gated clock is %b at %s, seen by %m", gclk,
                                     four_state_tb.core_edge_name()));
      else
        four_state_tb.early_unknown_edges++;
    end

endmodule

bind ICGx1_ASAP7_75t_R four_state_gate_watch u_gate_watch (.gclk(GCLK));
