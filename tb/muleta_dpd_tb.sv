`timescale 1ns/1ps

module muleta_dpd_tb;

  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] PASSES     = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] ID         = 12'h00c;
  localparam logic [11:0] IN_COUNT   = 12'h010;
  localparam logic [11:0] OUT_COUNT  = 12'h014;
  localparam logic [11:0] TAP_H      = 12'h040;
  localparam logic [11:0] TAP_C      = 12'h060;
  localparam logic [11:0] TABLE_ADDR = 12'h080;
  localparam logic [11:0] TABLE_G    = 12'h084;
  localparam logic [11:0] TABLE_D    = 12'h088;

  localparam logic [31:0] ID_VALUE   = 32'h4d44_0100;
  localparam logic [31:0] TAP_MASK   = 32'h0fff_0fff;
  localparam logic [31:0] TABLE_ADDR_MASK = 32'h0000_077f;

  localparam logic [31:0] MODE          = 32'h1;
  localparam logic [31:0] BUSY          = 32'h2;
  localparam logic [31:0] SWITCHING     = 32'h4;
  localparam logic [31:0] FLUSH_PENDING = 32'h8;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int BYPASS = 0;                  // segment kind in the vectors

  localparam real CYCLES_PER_SYMBOL_GOAL = 13.72;

  // CLOCKS

  real    period_ns = 0.6667;
  int     high_ps;
  int     low_ps;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  longint cycle = 0;                    // clk rising edges so far
  longint watchdog = 60000;
  string  test = "workload";
  string  cases = "tests/cases";
  int     seed = 1;
  int     errors = 0;

  // axi_clk rises with clk at odd edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps  = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 0.001);
      cycle++;
      clk     = 1'b1;
      axi_clk = cycle[0];
      if (cycle > watchdog) begin
        $display("ERROR: watchdog expired at clk edge %0d in test %s", cycle, test);
        $display("BENCH FAIL");
        $finish;
      end
      #(high_ps * 0.001);
      clk = 1'b0;
    end
  end

  // DUT

  logic          rst_n = 1'b0;
  logic          sym_in_valid;
  logic          sym_in_ready;
  logic [31:0]   sym_in_data;
  logic          sym_out_valid;
  logic          sym_out_ready;
  logic [31:0]   sym_out_data;
  logic          axi_rst_n;
  logic [11:0]   s_axil_awaddr;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [11:0]   s_axil_araddr;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready;
  logic [511:0]  dac_bus_in = '0;
  logic [511:0]  dac_bus_out;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  muleta_dpd dut (
    .clk,
    .axi_clk,
    .rst_n,
    .axi_rst_n,
    .sym_in_valid,
    .sym_in_ready,
    .sym_in_data,
    .sym_out_valid,
    .sym_out_ready,
    .sym_out_data,
    .s_axil_awaddr,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_wdata,
    .s_axil_wstrb,
    .s_axil_wvalid,
    .s_axil_wready,
    .s_axil_bresp,
    .s_axil_bvalid,
    .s_axil_bready,
    .s_axil_araddr,
    .s_axil_arvalid,
    .s_axil_arready,
    .s_axil_rdata,
    .s_axil_rresp,
    .s_axil_rvalid,
    .s_axil_rready,
    .dac_bus_in,
    .dac_bus_out,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // CORE RESET TRACKING

  int     high_edges = 0;               // consecutive clk edges that sampled rst_n high
  longint e0 = 0;                       // first edge of the last core reset
  longint h0 = 0;                       // first edge after it that sampled rst_n high
  bit     low_sampled = 1'b0;           // rst_n sampled low at the last edge
  bit     out_reset = 1'b0;             // output side in reset, E0 + 1 through H0

  // The output side takes the reset one edge after the input side.
  always @(posedge clk) begin
    out_reset = low_sampled;
    low_sampled = !rst_n;
    if (!rst_n) begin
      if (high_edges > 0 || e0 == 0)
        e0 = cycle;
      high_edges = 0;
    end else begin
      if (high_edges == 0)
        h0 = cycle;
      if (high_edges < 1000000)
        high_edges++;
    end
  end

  // BENCH COMPONENTS

  tb_symbol_source u_source (
    .clk,
    .cycle,
    .in_reset (low_sampled),
    .valid    (sym_in_valid),
    .data     (sym_in_data),
    .ready    (sym_in_ready)
  );

  tb_symbol_sink u_sink (
    .clk,
    .cycle,
    .in_reset (out_reset),
    .valid    (sym_out_valid),
    .data     (sym_out_data),
    .ready    (sym_out_ready)
  );

  tb_axil_master u_axi (
    .clk,
    .axi_clk,
    .cycle,
    .axi_rst_n,
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  // CONFIGURATION STATE

  int          in_base = 0;             // symbols at each port since the last core reset
  int          out_base = 0;

  int          engines = 4;
  logic [31:0] tap_h [8];
  logic [31:0] tap_c [8];
  logic [31:0] passes;
  logic [31:0] table_g [128];
  logic [31:0] table_d [128];

  // ERRORS

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: cycle %0d: %s", cycle, text);
  endfunction

  function automatic int error_total();
    return errors + u_sink.errors + u_axi.errors;
  endfunction

  task automatic finish_bench();
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", error_total(), test);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string text);
    error(text);
    finish_bench();
  endtask

  always @(negedge clk)
    if (error_total() > 60)
      fatal("too many errors");

  // PORT CHECKS

  // last clk edge as E0 + n or H0 + n
  function automatic string edge_name();
    if (high_edges == 0)
      return $sformatf("E0 + %0d", cycle - e0);
    return $sformatf("H0 + %0d", high_edges - 1);
  endfunction

  // symbol handshakes in reset
  // sym_out_valid is checked from E0 + 1, because a symbol shown just after E0 is still a result from before the
  // reset. The sink checks that one against the expected stream.
  always @(negedge clk) begin
    if (cycle > 0 && high_edges <= 8 && sym_in_ready !== 1'b0)
      error($sformatf("sym_in_ready high at edge %s", edge_name()));
    if (cycle > e0 && high_edges <= 9 && sym_out_valid !== 1'b0)
      error($sformatf("sym_out_valid high at edge %s", edge_name()));
  end

  // dac_bus_out repeats dac_bus_in two edges late
  logic [511:0] dac_sent [2];
  int           dac_driven = 0;

  function automatic logic [511:0] random_bus();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  always @(negedge clk) begin
    if (dac_driven >= 2 && high_edges >= 6 && dac_bus_out !== dac_sent[1])
      error("dac_bus_out is not dac_bus_in of two edges before");
    dac_sent[1] = dac_sent[0];
    dac_sent[0] = random_bus();
    dac_bus_in  = dac_sent[0];
    dac_driven++;
  end

  // TIMING HELPERS

  // Test steps run just after the clk falling edge, after the bench components.
  task automatic tick(int count = 1);
    repeat (count) begin
      @(negedge clk);
      #0.001;
    end
  endtask

  task automatic core_reset_begin();
    rst_n = 1'b0;
  endtask

  // The counts restart as rst_n rises. A transfer at sym_out due at E0 + 1 is already in the sink's count
  // here, because the sink counts at the falling edge before a transfer.
  task automatic core_reset_end();
    rst_n = 1'b1;
    in_base = u_source.sent;
    out_base = u_sink.received;
  endtask

  task automatic wait_core_ready();
    while (high_edges < 9)
      tick();
  endtask

  // AXI HELPERS

  function automatic string resp_name(logic [1:0] resp);
    return u_axi.resp_name(resp);
  endfunction

  task automatic write_reg(logic [11:0] addr, logic [31:0] value, logic [1:0] want = OKAY);
    u_axi.write(addr, value, 4'hf, want);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] value, input logic [1:0] want = OKAY);
    u_axi.read(addr, '0, '0, want);
    value = u_axi.got_read_data;
  endtask

  task automatic check_reg(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = '1,
                           logic [1:0] want_resp = OKAY);
    u_axi.read(addr, want, mask, want_resp);
  endtask

  // a write, a read or both, unchecked, with the answers left in u_axi.got_*
  task automatic raw_access(bit do_write, logic [11:0] write_addr, logic [31:0] write_data, logic [3:0] write_strb,
                            bit do_read, logic [11:0] read_addr, int aw_delay = 0, int w_delay = 0,
                            int ar_delay = 0, int b_delay = 0, int r_delay = 0);
    u_axi.access(do_write, write_addr, write_data, write_strb, do_read, read_addr, aw_delay, w_delay, ar_delay,
                 b_delay, r_delay);
  endtask

  task automatic read_status(output logic [31:0] value);
    read_reg(STATUS, value);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] want, int cycles, string what);
    logic [31:0] value;
    longint      limit = cycle + cycles;
    forever begin
      read_status(value);
      if ((value & mask) == want)
        return;
      if (cycle > limit)
        fatal($sformatf("STATUS is %08h after %0d cycles waiting for %s", value, cycles, what));
      tick(8);
    end
  endtask

  // STATUS of an idle block in the given mode
  function automatic logic [31:0] idle_status(bit enabled);
    return (32'(engines) << 16) | (enabled ? (MODE | BUSY) : 32'h0);
  endfunction

  task automatic wait_idle(bit enabled, int cycles);
    wait_status(32'hffff_ffff, idle_status(enabled), cycles, enabled ? "idle predistortion" : "idle bypass");
  endtask

  task automatic set_enable(bit enabled, int cycles = 30000);
    write_reg(CTRL, 32'(enabled));
    wait_status(MODE | SWITCHING, enabled ? MODE : 32'h0, cycles, enabled ? "predistortion" : "bypass");
  endtask

  // Flushes and waits until the loader has acted on it.
  task automatic flush();
    write_reg(CTRL, 32'h3);
    wait_status(FLUSH_PENDING, 32'h0, 3000, "the flush");
  endtask

  // VECTORS

  logic [31:0] file_words [8193];
  logic [31:0] in_words[$];
  logic [31:0] out_words[$];
  logic [31:0] config_words[$];
  int          seg_kind[$];
  int          seg_in_first[$];
  int          seg_in_len[$];
  int          seg_out_first[$];
  int          seg_out_len[$];

  task automatic read_words(string name, ref logic [31:0] words[$]);
    int count;
    foreach (file_words[i])
      file_words[i] = '0;
    $readmemh({cases, "/", name}, file_words);
    count = int'(file_words[0]);
    if (count <= 0 || count > 8192)
      fatal($sformatf("%s/%s holds no word count", cases, name));
    words.delete();
    for (int i = 1; i <= count; i++)
      words.push_back(file_words[i]);
  endtask

  task automatic load_case(string name);
    logic [31:0] table_words[$];
    int          in_next = 0;
    int          out_next = 0;
    read_words({name, ".in.hex"}, in_words);
    read_words({name, ".out.hex"}, out_words);
    read_words({name, ".seg.hex"}, table_words);
    seg_kind.delete();
    seg_in_first.delete();
    seg_in_len.delete();
    seg_out_first.delete();
    seg_out_len.delete();
    for (int s = 0; s < table_words.size() / 2; s++) begin
      seg_kind.push_back(int'(table_words[2 * s][31:24]));
      seg_in_len.push_back(int'(table_words[2 * s][23:0]));
      seg_out_len.push_back(int'(table_words[2 * s + 1]));
      seg_in_first.push_back(in_next);
      seg_out_first.push_back(out_next);
      in_next += seg_in_len[s];
      out_next += seg_out_len[s];
    end
    if (in_next != in_words.size() || out_next != out_words.size())
      fatal($sformatf("segments of case %s do not add up", name));
  endtask

  // CONFIGURATION

  task automatic configure(string name, bit with_table = 1'b1);
    read_words({name, ".hex"}, config_words);
    if (config_words.size() != 273)
      fatal($sformatf("%s.hex holds %0d words, expected 273", name, config_words.size()));
    for (int t = 0; t < 8; t++) begin
      tap_h[t] = config_words[t];
      tap_c[t] = config_words[8 + t];
      write_reg(TAP_H + 12'(4 * t), tap_h[t]);
      write_reg(TAP_C + 12'(4 * t), tap_c[t]);
    end
    passes = config_words[16];
    write_reg(PASSES, passes);
    if (with_table) begin
      write_reg(TABLE_ADDR, 32'h0);
      for (int entry = 0; entry < 128; entry++) begin
        table_g[entry] = config_words[17 + 2 * entry];
        table_d[entry] = config_words[18 + 2 * entry];
        write_reg(TABLE_G, table_g[entry]);
        write_reg(TABLE_D, table_d[entry]);
      end
      check_reg(TABLE_ADDR, 32'h0, TABLE_ADDR_MASK);
    end
    for (int t = 0; t < 8; t++) begin
      check_reg(TAP_H + 12'(4 * t), tap_h[t] & TAP_MASK);
      check_reg(TAP_C + 12'(4 * t), tap_c[t] & TAP_MASK);
    end
    check_reg(PASSES, passes, 32'h3);
  endtask

  task automatic check_entry(int engine, int entry);
    write_reg(TABLE_ADDR, (32'(engine) << 8) | 32'(entry));
    check_reg(TABLE_G, table_g[entry]);
    check_reg(TABLE_D, table_d[entry]);
  endtask

  // TRAFFIC

  function automatic int random_gap(int largest);
    return (largest == 0) ? 0 : $urandom_range(0, largest);
  endfunction

  task automatic send_segment(int s, int largest_gap);
    for (int i = 0; i < seg_out_len[s]; i++)
      u_sink.expect_word(out_words[seg_out_first[s] + i]);
    for (int i = 0; i < seg_in_len[s]; i++)
      u_source.push(in_words[seg_in_first[s] + i], random_gap(largest_gap));
  endtask

  task automatic wait_sent(int cycles = 40000);
    longint limit = cycle + cycles;
    while (!u_source.idle()) begin
      if (cycle > limit)
        fatal($sformatf("input stalled with %0d symbols left", u_source.words.size()));
      tick();
    end
  endtask

  task automatic wait_received(int count, int cycles = 40000);
    longint limit = cycle + cycles;
    while (u_sink.received - out_base < count) begin
      if (cycle > limit)
        fatal($sformatf("%0d of %0d symbols out after %0d cycles", u_sink.received - out_base, count, cycles));
      tick();
    end
  endtask

  // sym_out transfers at one clk edge
  function automatic int taken_at(longint at);
    int count = 0;
    for (int i = u_sink.stamps.size() - 1; i >= 0 && u_sink.stamps[i] >= at; i--)
      if (u_sink.stamps[i] == at)
        count++;
    return count;
  endfunction

  // The loader takes every symbol left in the input FIFO within this time when a load buffer is free.
  task automatic wait_loader();
    wait_sent();
    tick(200);
  endtask

  task automatic check_counts();
    check_reg(IN_COUNT, 32'(u_source.sent - in_base));
    check_reg(OUT_COUNT, 32'(u_sink.received - out_base));
  endtask

  task automatic close_test();
    tick(100);
    if (!u_source.idle())
      error($sformatf("%0d input symbols never taken", u_source.words.size()));
    if (u_sink.expected.size() != 0)
      error($sformatf("%0d expected output symbols never came, the next is %08h",
                      u_sink.expected.size(), u_sink.expected[0]));
  endtask

  // START-UP

  task automatic start_up();
    logic [31:0] status;
    tick(12);
    core_reset_end();
    u_axi.release_reset();
    wait_core_ready();
    read_status(status);
    engines = int'(status[19:16]);
    if (engines < 2 || engines > 5)
      fatal($sformatf("STATUS reports %0d engines", engines));
    $display("test %s, seed %0d, %0d engines, clk period %0d ps", test, seed, engines, high_ps + low_ps);
  endtask

  // THROUGHPUT

  // Skips the first round of windows, one per lane, and times whole rounds after it.
  task automatic report_throughput();
    int  round = 2 * engines;
    int  windows = (u_sink.received - out_base) / 56;
    int  rounds = windows / round - 1;
    int  first;
    int  last;
    real per_symbol;
    if (rounds < 1) begin
      error($sformatf("%0d windows are too few to time", windows));
      return;
    end
    first = out_base + round * 56 - 1;
    last  = out_base + (rounds + 1) * round * 56 - 1;
    per_symbol = real'(u_sink.stamps[last] - u_sink.stamps[first]) / real'(rounds * round * 56);
    $display("timed windows %0d to %0d: %0d cycles", round, (rounds + 1) * round - 1,
             u_sink.stamps[last] - u_sink.stamps[first]);
    $display("FIGURE cycles_per_symbol %0.3f", per_symbol);
    if (per_symbol > CYCLES_PER_SYMBOL_GOAL)
      error($sformatf("%0.3f cycles per symbol, the goal is at most %0.2f", per_symbol, CYCLES_PER_SYMBOL_GOAL));
  endtask

  // Times the windows first to last - 1 of a segment, which must leave at the rate of 2 windows an engine
  // every 4 + 64 (P - 1) + 60 slots of 32 cycles.
  task automatic check_rounds(int pass_count, int out_first, int first, int last);
    int  slots = 4 + 64 * (pass_count - 1) + 60;
    real ideal = real'(32 * slots) / real'(2 * engines * 56);
    int  span = int'(u_sink.stamps[out_base + out_first + 56 * last - 1]
                     - u_sink.stamps[out_base + out_first + 56 * first - 1]);
    real per_symbol = real'(span) / real'(56 * (last - first));
    $display("%0d passes, windows %0d to %0d: %0d cycles, %0.3f cycles per symbol", pass_count, first, last - 1,
             span, per_symbol);
    if (per_symbol > ideal * 1.002 || per_symbol < ideal * 0.998)
      error($sformatf("%0.3f cycles per symbol with %0d passes, expected %0.3f", per_symbol, pass_count, ideal));
  endtask

  // WORKLOAD

  task automatic test_workload();
    logic [31:0] status;
    bit          engine_seen = 1'b0;
    load_case("workload");
    configure("cfg0");
    set_enable(1'b1);
    send_segment(0, 0);
    while (u_sink.received - out_base < out_words.size()) begin
      read_status(status);
      if ((status & (MODE | BUSY)) != (MODE | BUSY))
        error($sformatf("STATUS %08h lacks mode or busy while predistorting", status));
      if ((status[12:8] >> engines) != 0)
        error($sformatf("STATUS %08h shows an absent engine busy", status));
      if (status[12:8] != 0)
        engine_seen = 1'b1;
      tick(400);
    end
    if (!engine_seen)
      error("STATUS never showed an engine busy");
    tick(600);
    check_counts();
    report_throughput();
  endtask

  // BYPASS

  task automatic test_bypass();
    int half;
    load_case("bypass");
    check_reg(CTRL, 32'h0, 32'h3);
    wait_idle(1'b0, 100);
    half = seg_in_len[0] / 2;
    for (int i = 0; i < seg_out_len[0]; i++)
      u_sink.expect_word(out_words[i]);
    u_sink.ready_percent = 70;
    for (int i = 0; i < half; i++)
      u_source.push(in_words[i], random_gap(3));
    tick(150);

    // a flush in bypass changes nothing
    write_reg(CTRL, 32'h2);
    check_reg(CTRL, 32'h0, 32'h3);
    check_reg(STATUS, 32'h0, MODE);

    u_sink.ready_percent = 100;
    for (int i = half; i < seg_in_len[0]; i++)
      u_source.push(in_words[i], 0);
    wait_received(seg_out_len[0]);
    wait_idle(1'b0, 500);
    check_counts();
  endtask

  // ENABLE CHANGES

  task automatic test_enable();
    logic [31:0] status;
    bit          enabled = 1'b0;
    load_case("enable");
    configure("cfg0");
    u_sink.ready_percent = 90;
    for (int s = 0; s < seg_kind.size(); s++) begin
      bit want = (seg_kind[s] != BYPASS);
      if (want != enabled) begin
        if (enabled) begin
          wait_loader();
        end else begin
          wait_received(seg_out_first[s]);
          tick(40);
        end
        write_reg(CTRL, 32'(want));
        if (!want) begin
          read_status(status);
          if ((status & (BUSY | SWITCHING)) != (BUSY | SWITCHING))
            error($sformatf("STATUS %08h shows no switch while windows are in the engines", status));
        end
        enabled = want;
        tick(4);
      end
      send_segment(s, 3);
    end
    if (enabled) begin
      wait_loader();
      write_reg(CTRL, 32'h0);
    end
    wait_received(out_words.size());
    wait_idle(1'b0, 20000);
    check_counts();
  endtask

  // ENABLE CHANGES AGAINST WINDOW STARTS AND SWITCH ENDS

  // These checks send zero symbols, which leave as their flags alone whether a window predistorts them or the
  // bypass moves them, and run one pass, so that a window costs about 2,200 cycles.
  task automatic send_zeros(int count);
    for (int i = 0; i < count; i++) begin
      u_sink.expect_word({4'(i + 1), 28'h0});
      u_source.push({4'h0, 4'(i + 1), 24'h0}, 0);
    end
  endtask

  // Waits until STATUS reads the given value and every expected symbol has left, and returns the last STATUS.
  task automatic await_state(logic [31:0] want, int cycles, output logic [31:0] status);
    longint limit = cycle + cycles;
    forever begin
      read_status(status);
      if ((status == want && u_sink.expected.size() == 0) || cycle > limit)
        return;
      tick(16);
    end
  endtask

  // A failed check leaves the block hung, so a core reset clears it and the checks after it still run.
  task automatic restart_core();
    core_reset_begin();
    tick();
    u_source.abort();
    u_sink.expected.delete();
    tick();
    core_reset_end();
    wait_core_ready();
    write_reg(PASSES, 32'h1);
  endtask

  // CTRL.enable cleared 0 to 6 edges after a lone symbol is taken, while the loader opens its window
  task automatic clear_enable_at_window_start();
    logic [31:0] status;
    logic [31:0] value;
    longint      cleared;
    for (int delay = 0; delay <= 6; delay++) begin
      set_enable(1'b1);
      u_axi.step();
      u_sink.expect_word({4'(delay + 1), 28'h0});
      u_source.push({8'(delay + 1), 24'h0}, delay % 2);
      repeat (delay / 2 + 1 + delay % 2) u_axi.step();
      write_reg(CTRL, 32'h0);
      cleared = u_axi.offer_cycle;

      await_state(idle_status(1'b0), 4000, status);
      if (status != idle_status(1'b0) || u_sink.expected.size() != 0) begin
        read_reg(CTRL, value);
        error({$sformatf("lone symbol taken at edge %0d, CTRL.enable cleared from edge %0d: ", u_source.stamps[$],
                         cleared),
               $sformatf("not idle in bypass 4000 cycles later, STATUS %08h, CTRL %08h, the symbol %0s", status, value,
                         (u_sink.expected.size() != 0) ? "never left" : "left")});
        restart_core();
        break;
      end
    end
  endtask

  // CTRL.enable set while bypass symbols flow and cleared just after its response, as the switch to predistortion
  // ends and the loader opens a window for the symbols that waited
  task automatic toggle_enable_in_bypass();
    logic [31:0] status;
    logic [31:0] value;
    longint      response;
    longint      cleared;
    for (int delay = 0; delay <= 2; delay++) begin
      send_zeros(40);
      tick(10);
      write_reg(CTRL, 32'h1);
      response = u_axi.b_cycle;
      repeat (delay) u_axi.step();
      write_reg(CTRL, 32'h0);
      cleared = u_axi.offer_cycle;

      await_state(idle_status(1'b0), 4000, status);
      if (status != idle_status(1'b0) || u_sink.expected.size() != 0) begin
        read_reg(CTRL, value);
        error({$sformatf("CTRL.enable set in bypass with the response at edge %0d, cleared from edge %0d: ", response,
                         cleared),
               $sformatf("not idle in bypass 4000 cycles later, STATUS %08h, CTRL %08h, %0d of 40 symbols never left",
                         status, value, u_sink.expected.size())});
        restart_core();
        break;
      end
    end
  endtask

  // CTRL.enable set again as the switch to bypass ends. With the sink always ready a window's symbols leave on
  // consecutive edges and the switch ends about when the last one leaves, so the write is taken 3 to 0 edges
  // before that. AXI handshakes fall on every other clk edge, and windows of 26 and 27 symbols put both phases
  // of the switch against them.
  task automatic set_enable_as_switch_ends();
    logic [31:0] status;
    logic [31:0] value;
    longint      last_out;
    longint      taken;
    set_enable(1'b1);
    for (int trial = 0; trial < 4; trial++) begin
      int count = 26 + trial / 2;
      send_zeros(count);
      wait_sent();
      tick(40);
      write_reg(CTRL, 32'h0);
      wait_received(u_sink.received - out_base + 1, 4000);
      last_out = u_sink.stamps[$] + count - 1;
      while (cycle + 2 < last_out - 3 + 2 * (trial % 2))
        u_axi.step();
      write_reg(CTRL, 32'h1);
      taken = u_axi.aw_cycle;

      await_state(idle_status(1'b1), 1000, status);
      if (status != idle_status(1'b1)) begin
        read_reg(CTRL, value);
        error({$sformatf("CTRL.enable set at edge %0d as the switch to bypass ended (last symbol out at %0d): ", taken,
                         u_sink.stamps[$]),
               $sformatf("not idle in predistortion 1000 cycles later, STATUS %08h, CTRL %08h", status, value)});
        restart_core();
        return;
      end
    end
    write_reg(CTRL, 32'h0);
    wait_idle(1'b0, 4000);
  endtask

  task automatic test_enable_meetings();
    u_sink.ready_percent = 100;
    write_reg(PASSES, 32'h1);
    clear_enable_at_window_start();
    toggle_enable_in_bypass();
    set_enable_as_switch_ends();
    check_counts();
  endtask

  // FLUSH

  task automatic test_flush();
    load_case("flush");
    configure("cfg0");
    set_enable(1'b1);
    for (int s = 0; s < seg_kind.size(); s++) begin
      send_segment(s, 2);
      wait_loader();
      flush();
      check_reg(CTRL, 32'h1, 32'h3);
      // with no open window a flush does nothing
      flush();
    end
    wait_received(out_words.size());
    tick(300);
    write_reg(CTRL, 32'h0);
    wait_idle(1'b0, 20000);
    check_counts();
  endtask

  // FLUSHES AGAINST WINDOW STARTS

  // A flush taken about 100 edges after 100 symbols start at the full rate leaves some of them in the input FIFO,
  // and the loader opens a fresh window for them a few tens of edges after the flush's response. The second write
  // is offered 24 to 32 edges after that response, on both clk phases.
  task automatic flush_then_write(int trial, logic [31:0] second, output longint response, output longint offered);
    longint start;
    set_enable(1'b1);
    u_axi.step();
    tick(trial % 2);
    start = cycle;
    send_zeros(100);
    while (cycle < start + 100)
      tick();
    write_reg(CTRL, 32'h3);
    response = u_axi.b_cycle;
    while (cycle < response + 24 + 2 * (trial / 2))
      u_axi.step();
    write_reg(CTRL, second);
    offered = u_axi.offer_cycle;
  endtask

  // CTRL.enable cleared as the loader opens a window for the symbols that a flush left waiting
  task automatic clear_enable_after_flush();
    logic [31:0] status;
    longint      response;
    longint      offered;
    for (int trial = 0; trial < 10; trial++) begin
      flush_then_write(trial, 32'h0, response, offered);
      await_state(idle_status(1'b0), 4000, status);
      if (status != idle_status(1'b0) || u_sink.expected.size() != 0) begin
        error({$sformatf("flush answered at edge %0d, CTRL.enable cleared from edge %0d: ", response, offered),
               $sformatf("not idle in bypass 4000 cycles later, STATUS %08h, %0d of 100 symbols never left", status,
                         u_sink.expected.size())});
        restart_core();
        break;
      end
    end
  endtask

  // A second flush that meets the loader's fresh window while it holds only its guards drops that window. Once the
  // stream has ended and drained, no engine may still show busy.
  task automatic flush_again_after_flush();
    logic [31:0] status;
    longint      response;
    longint      offered;
    for (int trial = 0; trial < 10; trial++) begin
      flush_then_write(trial, 32'h3, response, offered);
      tick(100);
      flush();
      await_state(idle_status(1'b1), 3000, status);
      if (status != idle_status(1'b1) || u_sink.expected.size() != 0) begin
        error({$sformatf("flush answered at edge %0d, flushed again from edge %0d: ", response, offered),
               $sformatf("STATUS %08h (engines busy %04b) 3000 cycles after the last flush, %0d of 100 symbols ",
                         status, status[11:8], u_sink.expected.size()),
               "never left"});
        restart_core();
        break;
      end
    end
    write_reg(CTRL, 32'h0);
    wait_idle(1'b0, 4000);
  endtask

  task automatic test_flush_meetings();
    u_sink.ready_percent = 100;
    write_reg(PASSES, 32'h1);
    clear_enable_after_flush();
    flush_again_after_flush();
    check_counts();
  endtask

  // CORE RESET IN TRAFFIC

  // Resets the core with the block idle and sends a window of one symbol through each engine. The reset
  // starts on an axi_clk edge, which keeps the AXI accesses after it on the same clk cycles. The output
  // cycles come back counted from H0.
  task automatic windows_after_reset(int idle_cycles, ref longint times[$]);
    int first;
    tick(idle_cycles);
    u_axi.step();
    core_reset_begin();
    tick(3);
    core_reset_end();
    wait_core_ready();
    configure("cfg0", 1'b0);
    set_enable(1'b1);
    first = u_sink.stamps.size();
    for (int e = 0; e < engines; e++) begin
      u_sink.expect_word(out_words[seg_out_first[0]]);
      u_source.push(in_words[seg_in_first[0]], 0);
      wait_loader();
      flush();
    end
    write_reg(CTRL, 32'h0);
    wait_received(engines);
    wait_idle(1'b0, 20000);
    check_counts();
    times.delete();
    for (int i = first; i < u_sink.stamps.size(); i++)
      times.push_back(u_sink.stamps[i] - h0);
  endtask

  task automatic test_reset();
    logic [31:0] value;
    logic [1:0]  resp;
    longint      first_times[$];
    longint      times[$];
    load_case("reset");
    configure("cfg0");
    set_enable(1'b1);
    u_sink.ready_percent = 90;
    send_segment(0, 22);
    wait_received(100);

    // reset where a symbol transfer is due, if one comes soon
    for (int i = 0; i < 40 && !u_source.fire; i++)
      tick();
    core_reset_begin();
    tick();
    // Transfers at sym_out at E0 and E0 + 1 have been checked against the old stream. The rest of it is dropped.
    u_source.abort();
    u_sink.expected.delete();
    $display("rst_n low at edge %0d, %0d symbols in and %0d out, of them %0d at E0 and %0d at E0 + 1", e0,
             u_source.sent, u_sink.received, taken_at(e0), taken_at(e0 + 1));

    // accesses while core ready is low
    check_reg(ID, 32'h0, 32'h0, SLVERR);
    write_reg(TAP_H + 8, 32'h0123_0456, SLVERR);
    while (cycle < e0 + 23)
      tick();
    core_reset_end();
    tick();

    // the framer offers symbols from H0 on
    send_segment(1, 0);
    raw_access(1'b0, '0, '0, '0, 1'b1, STATUS);
    resp = u_axi.got_read_resp;
    if (u_axi.r_cycle <= h0 + 8 && resp !== SLVERR)
      error($sformatf("STATUS read answered %s at edge H0 + %0d, before core ready",
                      resp_name(resp), u_axi.r_cycle - h0));

    // first access after core ready
    while (cycle < h0 + 8)
      tick();
    check_reg(ID, ID_VALUE);
    check_reg(CTRL, 32'h0, 32'h3);
    check_reg(PASSES, 32'h3, 32'h3);
    check_reg(TAP_H, 32'h400);
    check_reg(TAP_H + 8, 32'h0);
    check_reg(TAP_C, 32'h400);
    check_reg(TAP_C + 28, 32'h0);
    check_reg(TABLE_ADDR, 32'h0, TABLE_ADDR_MASK);
    tick(20);
    if (u_source.sent == in_base)
      error("no symbol taken 28 edges after the reset");

    wait_received(seg_out_len[1]);
    wait_idle(1'b0, 1000);
    check_counts();

    // the table survives the reset
    configure("cfg0", 1'b0);
    check_entry(0, 0);
    check_entry(engines - 1, 77);
    check_entry(engines / 2, 127);
    set_enable(1'b1);
    send_segment(2, 3);
    wait_loader();
    write_reg(CTRL, 32'h0);
    wait_received(seg_out_len[1] + seg_out_len[2]);
    wait_idle(1'b0, 20000);
    check_counts();

    // Every gated flop takes the reset whatever it held, and the same traffic after each reset must leave
    // at the same cycles. The resets follow idle times of different lengths, which would shift an engine
    // whose clock stopped through a reset.
    load_case("flush");
    u_sink.ready_percent = 100;
    windows_after_reset(10, first_times);
    for (int run = 1; run <= 2; run++) begin
      windows_after_reset(10 + 2 * run, times);
      for (int i = 0; i < times.size(); i++)
        if (times[i] != first_times[i])
          error($sformatf("window %0d after reset %0d left at H0 + %0d, after the first at H0 + %0d", i, run,
                          times[i], first_times[i]));
    end
  endtask

  // AXI RESET

  task automatic test_axi_reset();
    logic [31:0] value;
    logic [31:0] old_addr;
    int          handshakes;
    load_case("axi_reset");
    configure("cfg2");
    set_enable(1'b1);
    u_sink.ready_percent = 80;
    send_segment(0, 30);
    wait_received(60);

    // reset during STATUS reads, then an access in the first cycle after it
    for (int k = 0; k < 3; k++) begin
      fork
        raw_access(1'b0, '0, '0, '0, 1'b1, STATUS);
        begin
          repeat (k + 1) u_axi.step();
          u_axi.pulse_reset(k + 1);
        end
      join
      u_axi.step();
      check_reg(CTRL, 32'h1, 32'h3);
      check_reg(TAP_H + 4, tap_h[1] & TAP_MASK);
      tick($urandom_range(0, 30));
    end

    // reset during a write, which may or may not take effect
    read_reg(TABLE_ADDR, old_addr);
    fork
      raw_access(1'b1, TABLE_ADDR, 32'h0000_0305, 4'hf, 1'b0, '0);
      begin
        u_axi.step();
        u_axi.pulse_reset(2);
      end
    join
    u_axi.step();
    read_reg(TABLE_ADDR, value);
    if ((value & TABLE_ADDR_MASK) != (old_addr & TABLE_ADDR_MASK) && (value & TABLE_ADDR_MASK) != 32'h305)
      error($sformatf("TABLE_ADDR reads %08h after a reset during its write", value));

    wait_loader();
    write_reg(CTRL, 32'h0);
    wait_received(out_words.size());
    wait_idle(1'b0, 20000);
    check_counts();

    // reset with a table read pending in the register file or already answered
    for (int k = 0; k < 6; k++) begin
      int entry = 5 + k;
      write_reg(TABLE_ADDR, (32'(engines - 1) << 8) | 32'(entry));
      handshakes = u_axi.ar_count;
      fork
        raw_access(1'b0, '0, '0, '0, 1'b1, k[0] ? TABLE_D : TABLE_G, 0, 0, 0, 0, 1000);
        begin
          while (u_axi.ar_count == handshakes)
            tick();
          repeat (k) u_axi.step();
          u_axi.pulse_reset(1 + k % 2);
        end
      join
      u_axi.step();
      check_reg(STATUS, idle_status(1'b0));
      check_reg(TABLE_G, table_g[entry]);
      check_reg(TABLE_D, table_d[entry]);
    end
  endtask

  // CONFIGURATION

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] staged;
    logic [1:0]  resp;
    bit          busy;
    int          entries[$];
    logic [11:0] unmapped[$];
    logic [3:0]  strobes[$];

    // reset values
    check_reg(CTRL, 32'h0, 32'h3);
    check_reg(PASSES, 32'h3, 32'h3);
    check_reg(STATUS, idle_status(1'b0));
    check_reg(ID, ID_VALUE);
    check_reg(IN_COUNT, 32'h0);
    check_reg(OUT_COUNT, 32'h0);
    for (int t = 0; t < 8; t++) begin
      tap_h[t] = (t == 0) ? 32'h400 : 32'h0;
      tap_c[t] = tap_h[t];
      check_reg(TAP_H + 12'(4 * t), tap_h[t]);
      check_reg(TAP_C + 12'(4 * t), tap_c[t]);
    end
    check_reg(TABLE_ADDR, 32'h0, TABLE_ADDR_MASK);

    // taps read back their fields only
    for (int t = 0; t < 8; t++) begin
      tap_h[t] = $urandom;
      tap_c[t] = $urandom;
      write_reg(TAP_H + 12'(4 * t), tap_h[t]);
      write_reg(TAP_C + 12'(4 * t), tap_c[t]);
    end
    for (int t = 0; t < 8; t++) begin
      check_reg(TAP_H + 12'(4 * t), tap_h[t] & TAP_MASK);
      check_reg(TAP_C + 12'(4 * t), tap_c[t] & TAP_MASK);
    end
    tap_h[7] = 32'hffff_ffff;
    write_reg(TAP_H + 28, tap_h[7]);
    check_reg(TAP_H + 28, TAP_MASK);

    // address bits [1:0] are ignored
    tap_h[1] = 32'h0abc_0def;
    write_reg(TAP_H + 4 + 3, tap_h[1]);
    check_reg(TAP_H + 4 + 2, tap_h[1]);
    check_reg(TAP_H + 4, tap_h[1]);

    // pass count
    for (int p = 1; p <= 3; p++) begin
      write_reg(PASSES, 32'(p));
      check_reg(PASSES, 32'(p), 32'h3);
    end
    write_reg(PASSES, 32'h0, SLVERR);
    check_reg(PASSES, 32'h3, 32'h3);

    // unmapped addresses, some of them aliases of registers on a short decode
    unmapped = '{12'h018, 12'h01c, 12'h020, 12'h03c, 12'h08c, 12'h090, 12'h0c0, 12'h100,
                 12'h200, 12'h400, 12'h440, 12'h800, 12'h840, 12'h880, 12'hffc};
    foreach (unmapped[i]) begin
      check_reg(unmapped[i], 32'h0, 32'hffff_ffff, SLVERR);
      write_reg(unmapped[i], 32'h0000_0001, SLVERR);
    end
    check_reg(CTRL, 32'h0, 32'h3);
    check_reg(TAP_H, tap_h[0] & TAP_MASK);
    check_reg(TAP_H + 4, tap_h[1] & TAP_MASK);
    check_reg(TABLE_ADDR, 32'h0, TABLE_ADDR_MASK);

    // read-only registers
    write_reg(STATUS, 32'hffff_ffff, SLVERR);
    write_reg(ID, 32'h0, SLVERR);
    write_reg(IN_COUNT, 32'h0000_1234, SLVERR);
    write_reg(OUT_COUNT, 32'h0000_1234, SLVERR);
    check_reg(STATUS, idle_status(1'b0));
    check_reg(ID, ID_VALUE);
    check_reg(IN_COUNT, 32'h0);
    check_reg(OUT_COUNT, 32'h0);

    // partial strobes
    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'he, 4'h8};
    foreach (strobes[i]) begin
      u_axi.write(TAP_H + 8, 32'h0555_0555, strobes[i], SLVERR);
    end
    check_reg(TAP_H + 8, tap_h[2] & TAP_MASK);
    u_axi.write(CTRL, 32'h1, 4'h1, SLVERR);
    u_axi.write(PASSES, 32'h1, 4'h1, SLVERR);
    check_reg(CTRL, 32'h0, 32'h3);
    check_reg(PASSES, 32'h3, 32'h3);
    check_reg(STATUS, idle_status(1'b0));

    // gain table in every engine
    configure("cfg0");
    entries = '{0, 127, 1, 2, 4, 8, 16, 32, 64, 126, 125, 123, 119, 111, 95, 63};
    repeat (4) entries.push_back($urandom_range(0, 127));
    for (int engine = 0; engine < engines; engine++) begin
      foreach (entries[i]) begin
        check_entry(engine, entries[i]);
        check_reg(TABLE_ADDR, (32'(engine) << 8) | 32'(entries[i]), TABLE_ADDR_MASK);
      end
    end
    for (int engine = engines; engine < 8; engine++) begin
      write_reg(TABLE_ADDR, (32'(engine) << 8) | 32'h9);
      check_reg(TABLE_G, 32'h0, 32'hffff_ffff, SLVERR);
      check_reg(TABLE_D, 32'h0, 32'hffff_ffff, SLVERR);
    end

    // the entry address wraps after 127
    write_reg(TABLE_ADDR, 32'd126);
    for (int i = 0; i < 3; i++) begin
      int entry = (126 + i) % 128;
      table_g[entry] = $urandom;
      table_d[entry] = $urandom;
      write_reg(TABLE_G, table_g[entry]);
      write_reg(TABLE_D, table_d[entry]);
    end
    check_reg(TABLE_ADDR, 32'd1, TABLE_ADDR_MASK);
    check_entry(0, 126);
    check_entry(engines - 1, 127);
    check_entry(1, 0);
    check_entry(engines - 1, 1);

    // busy while predistortion is on
    write_reg(CTRL, 32'h1);
    wait_status(BUSY, BUSY, 2000, "busy");
    write_reg(PASSES, 32'h1, SLVERR);
    write_reg(TAP_H + 4, 32'h0765_0123, SLVERR);
    write_reg(TAP_C + 4, 32'h0765_0123, SLVERR);
    write_reg(TABLE_ADDR, 32'd20);
    check_reg(TABLE_ADDR, 32'd20, TABLE_ADDR_MASK);
    staged = $urandom;
    write_reg(TABLE_G, staged);
    write_reg(TABLE_D, 32'h1357_9bdf, SLVERR);
    check_reg(TABLE_ADDR, 32'd20, TABLE_ADDR_MASK);
    check_reg(TABLE_G, 32'h0, 32'hffff_ffff, SLVERR);
    check_reg(TABLE_D, 32'h0, 32'hffff_ffff, SLVERR);
    check_reg(PASSES, passes, 32'h3);
    check_reg(TAP_H + 4, tap_h[1] & TAP_MASK);
    check_reg(TAP_C + 4, tap_c[1] & TAP_MASK);
    write_reg(CTRL, 32'h0);
    wait_idle(1'b0, 2000);

    // the refused slope changed nothing and the gain staged while busy pairs with the next slope
    check_entry(engines - 1, 20);
    write_reg(TABLE_ADDR, 32'd20);
    table_g[20] = staged;
    table_d[20] = $urandom;
    write_reg(TABLE_D, table_d[20]);
    check_reg(TABLE_ADDR, 32'd21, TABLE_ADDR_MASK);
    check_entry(0, 20);
    check_entry(engines - 1, 21);

    // counters
    load_case("bypass");
    for (int i = 0; i < 64; i++) begin
      u_sink.expect_word(out_words[i]);
      u_source.push(in_words[i], random_gap(2));
    end
    wait_received(64);
    tick(20);
    check_counts();

    // with symbols stuck in bypass a write is refused exactly when STATUS shows busy
    u_sink.hold(3000);
    for (int i = 64; i < 364; i++) begin
      u_sink.expect_word(out_words[i]);
      u_source.push(in_words[i], 0);
    end
    tick(700);
    read_status(value);
    busy = value[1];
    write_reg(TAP_H + 12, 32'h0123_0456, busy ? SLVERR : OKAY);
    if (!busy)
      tap_h[3] = 32'h0123_0456;
    check_reg(TAP_H + 12, tap_h[3] & TAP_MASK);
    wait_received(364);
    wait_idle(1'b0, 2000);
    check_counts();
  endtask

  // BACK-PRESSURE AND STARVATION

  task automatic test_backpressure();
    load_case("backpressure");
    configure("cfg0");

    // bypass into a stalled output
    u_sink.hold(2500);
    send_segment(0, 0);
    tick(2300);
    if (u_source.refused == 0 || u_source.idle())
      error("sym_in_ready never fell while the output was stalled");
    u_sink.ready_percent = 50;
    wait_received(seg_out_len[0]);
    u_sink.ready_percent = 100;

    // predistortion with the input starved inside a window and the output stalled
    set_enable(1'b1);
    for (int i = 0; i < seg_out_len[1]; i++)
      u_sink.expect_word(out_words[seg_out_first[1] + i]);
    for (int i = 0; i < 30; i++)
      u_source.push(in_words[seg_in_first[1] + i], 0);
    tick(3000);
    for (int i = 30; i < seg_in_len[1]; i++)
      u_source.push(in_words[seg_in_first[1] + i], random_gap(3));
    wait_received(seg_out_len[0] + 100);
    u_sink.hold(5000);
    tick(5000);
    u_sink.ready_percent = 30;
    wait_received(seg_out_len[0] + 8 * 56);
    u_sink.ready_percent = 70;
    wait_loader();
    write_reg(CTRL, 32'h0);
    wait_received(out_words.size());
    wait_idle(1'b0, 20000);
    check_counts();
  endtask

  // READ AND WRITE TOGETHER

  logic [31:0] shadow [logic [11:0]];

  function automatic logic [31:0] field_mask(logic [11:0] addr);
    if (addr == PASSES)
      return 32'h3;
    if (addr == TABLE_ADDR)
      return TABLE_ADDR_MASK;
    return TAP_MASK;
  endfunction

  task automatic check_pair(string what, logic [1:0] want_write, logic [1:0] want_read, logic [31:0] want_data,
                            logic [31:0] mask = '1);
    if (u_axi.got_write_resp !== want_write)
      error($sformatf("%s: write answered %s, expected %s", what, resp_name(u_axi.got_write_resp),
                      resp_name(want_write)));
    if (u_axi.got_read_resp !== want_read)
      error($sformatf("%s: read answered %s, expected %s", what, resp_name(u_axi.got_read_resp),
                      resp_name(want_read)));
    else if ((u_axi.got_read_data & mask) !== (want_data & mask))
      error($sformatf("%s: read %08h, expected %08h", what, u_axi.got_read_data, want_data));
  endtask

  task automatic test_axi_same_cycle();
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    logic [11:0] pool[$];

    // same register, the read first
    write_reg(TAP_H + 12, 32'h0111_0222);
    raw_access(1'b1, TAP_H + 12, 32'h0333_0444, 4'hf, 1'b1, TAP_H + 12);
    check_pair("TAP_H[3] together", OKAY, OKAY, 32'h0111_0222);
    check_reg(TAP_H + 12, 32'h0333_0444);

    // each keeps its own response
    raw_access(1'b1, TAP_C + 8, 32'h0aaa_0555, 4'hf, 1'b1, ID);
    check_pair("TAP_C[2] with ID", OKAY, OKAY, ID_VALUE);
    raw_access(1'b1, TAP_C + 8, 32'h0123_0123, 4'h3, 1'b1, TAP_C + 8);
    check_pair("strobe 3 with TAP_C[2]", SLVERR, OKAY, 32'h0aaa_0555);
    raw_access(1'b1, TAP_C + 12, 32'h0246_0135, 4'hf, 1'b1, 12'h0a0);
    check_pair("TAP_C[3] with unmapped", OKAY, SLVERR, 32'h0);
    raw_access(1'b1, ID, 32'h0, 4'hf, 1'b1, TAP_C + 12);
    check_pair("ID with TAP_C[3]", SLVERR, OKAY, 32'h0246_0135);
    raw_access(1'b1, PASSES, 32'h2, 4'hf, 1'b1, PASSES, 0, 0, 0, 3, 5);
    check_pair("PASSES together, responses held", OKAY, OKAY, 32'h3, 32'h3);
    check_reg(PASSES, 32'h2, 32'h3);

    // address and data apart
    raw_access(1'b1, TAP_H + 16, 32'h0fed_0cba, 4'hf, 1'b0, '0, 3, 0, 0, 0, 0);
    if (u_axi.got_write_resp !== OKAY)
      error("write with late address refused");
    raw_access(1'b1, TAP_H + 20, 32'h0987_0654, 4'hf, 1'b0, '0, 0, 4, 0, 2, 0);
    if (u_axi.got_write_resp !== OKAY)
      error("write with late data refused");
    check_reg(TAP_H + 16, 32'h0fed_0cba);
    check_reg(TAP_H + 20, 32'h0987_0654);

    // random accesses against a copy of the registers
    for (int t = 0; t < 8; t++) begin
      shadow[TAP_H + 12'(4 * t)] = 32'h0;
      shadow[TAP_C + 12'(4 * t)] = 32'h0;
      pool.push_back(TAP_H + 12'(4 * t));
      pool.push_back(TAP_C + 12'(4 * t));
    end
    pool.push_back(TABLE_ADDR);
    pool.push_back(PASSES);
    foreach (pool[i])
      write_reg(pool[i], (pool[i] == PASSES) ? 32'h3 : 32'h0);
    shadow[PASSES] = 32'h3;
    shadow[TABLE_ADDR] = 32'h0;
    for (int n = 0; n < 80; n++) begin
      logic [11:0] write_addr = pool[$urandom_range(0, pool.size() - 1)];
      logic [11:0] read_addr  = pool[$urandom_range(0, pool.size() - 1)];
      logic [31:0] value      = (write_addr == PASSES) ? 32'($urandom_range(0, 3)) : $urandom;
      logic [3:0]  strobe     = ($urandom_range(0, 7) == 0) ? 4'($urandom_range(0, 14)) : 4'hf;
      int          kind       = $urandom_range(0, 3);
      bit          do_write   = (kind != 1);
      bit          do_read    = (kind != 0);
      int          aw_delay   = 0;
      int          w_delay    = 0;
      int          ar_delay   = 0;
      logic [1:0]  want_write = (strobe == 4'hf && !(write_addr == PASSES && value[1:0] == 0)) ? OKAY : SLVERR;
      logic [31:0] want_data;
      if (kind == 3) begin
        // offered apart, so the order is open: keep the two on different registers
        while (read_addr == write_addr)
          read_addr = pool[$urandom_range(0, pool.size() - 1)];
        aw_delay = $urandom_range(0, 3);
        w_delay  = $urandom_range(0, 3);
        ar_delay = $urandom_range(0, 3);
      end
      want_data = shadow[read_addr];
      raw_access(do_write, write_addr, value, strobe, do_read, read_addr, aw_delay, w_delay, ar_delay,
                 $urandom_range(0, 2), $urandom_range(0, 2));
      write_resp = u_axi.got_write_resp;
      read_resp  = u_axi.got_read_resp;
      data       = u_axi.got_read_data;
      if (do_write && write_resp !== want_write)
        error($sformatf("random write %0d of %08h to %s with strobe %h answered %s", n, value,
                        u_axi.reg_name(write_addr), strobe, resp_name(write_resp)));
      if (do_read && read_resp !== OKAY)
        error($sformatf("random read %0d of %s answered %s", n, u_axi.reg_name(read_addr), resp_name(read_resp)));
      else if (do_read && (data & field_mask(read_addr)) !== (want_data & field_mask(read_addr)))
        error($sformatf("random read %0d of %s gave %08h, expected %08h", n, u_axi.reg_name(read_addr), data,
                        want_data & field_mask(read_addr)));
      if (do_write && want_write == OKAY)
        shadow[write_addr] = value;
    end
    foreach (pool[i])
      check_reg(pool[i], shadow[pool[i]], field_mask(pool[i]));

    // busy: the table read is refused and the gain write taken
    write_reg(CTRL, 32'h1);
    wait_status(BUSY, BUSY, 2000, "busy");
    raw_access(1'b1, TABLE_G, 32'h1111_2222, 4'hf, 1'b1, TABLE_G);
    check_pair("TABLE_G together while busy", OKAY, SLVERR, 32'h0);
    raw_access(1'b1, TAP_H, 32'h0777_0777, 4'hf, 1'b1, TAP_H);
    check_pair("TAP_H[0] together while busy", SLVERR, OKAY, shadow[TAP_H], TAP_MASK);
    write_reg(CTRL, 32'h0);
    wait_idle(1'b0, 2000);
  endtask

  // PASS COUNTS

  task automatic test_passes();
    int two_passes;
    load_case("passes");
    two_passes = seg_kind.size() - 3;
    configure("cfg1p1");
    set_enable(1'b1);
    u_sink.ready_percent = 95;
    send_segment(0, 2);
    wait_loader();
    write_reg(CTRL, 32'h0);
    wait_received(seg_out_len[0]);
    wait_idle(1'b0, 20000);

    read_words("cfg1p2.hex", config_words);
    passes = config_words[16];
    write_reg(PASSES, passes);
    check_reg(PASSES, passes, 32'h3);
    set_enable(1'b1);
    send_segment(1, 2);
    wait_loader();
    write_reg(CTRL, 32'h0);
    wait_received(seg_out_first[2]);
    wait_idle(1'b0, 20000);
    check_counts();

    // 1 pass at the full input rate, then in bursts of a window with random gaps
    configure("cfg3p1");
    set_enable(1'b1);
    u_sink.ready_percent = 100;
    for (int i = 0; i < seg_out_len[2]; i++)
      u_sink.expect_word(out_words[seg_out_first[2] + i]);
    for (int i = 0; i < seg_in_len[2]; i++)
      u_source.push(in_words[seg_in_first[2] + i], (i >= 2300 && i % 56 == 0) ? $urandom_range(0, 700) : 0);
    wait_received(seg_out_first[2] + 41 * 56);
    check_rounds(1, seg_out_first[2], 8, 40);

    // With every load buffer full the loader stops, and a flush would then cut the stream early. Twelve
    // consecutive windows always fit in the lanes and load buffers, so the flushes wait for the drain.
    wait_received(seg_out_first[2] + seg_out_len[2] - 8 * 56);
    wait_loader();
    flush();

    // flushes next to window edges while the engines still work on the stream before
    u_sink.ready_percent = 90;
    for (int s = 3; s < two_passes; s++) begin
      wait_received(seg_out_first[s - 1]);
      send_segment(s, 0);
      wait_loader();
      flush();
    end
    write_reg(CTRL, 32'h0);
    wait_received(seg_out_first[two_passes]);
    wait_idle(1'b0, 20000);
    check_counts();

    // 2 passes at the full input rate
    configure("cfg4p2");
    set_enable(1'b1);
    u_sink.ready_percent = 100;
    send_segment(two_passes, 0);
    wait_received(seg_out_first[two_passes] + 25 * 56);
    check_rounds(2, seg_out_first[two_passes], 8, 24);
    wait_loader();
    write_reg(CTRL, 32'h0);
    wait_received(seg_out_first[two_passes + 1]);
    wait_idle(1'b0, 20000);

    // random taps and table with 1 and 3 passes
    configure("cfg5p1");
    for (int s = two_passes + 1; s < seg_kind.size(); s++) begin
      if (s > two_passes + 1) begin
        read_words("cfg5p3.hex", config_words);
        passes = config_words[16];
        write_reg(PASSES, passes);
      end
      set_enable(1'b1);
      send_segment(s, 1);
      wait_loader();
      write_reg(CTRL, 32'h0);
      wait_received(seg_out_first[s] + seg_out_len[s]);
      wait_idle(1'b0, 20000);
    end
    check_counts();
  endtask

  // RESETS MEETING ACCESSES

  task automatic one_edge_reset();
    core_reset_begin();
    tick();
    core_reset_end();
  endtask

  // rst_n with sym_out stalled on symbols from before the reset
  task automatic reset_stalled_output(int first, int count, bit ready_at_e0, int low_edges);
    longint limit;
    int     received_before;
    for (int i = 0; i < count; i++) begin
      u_sink.expect_word(out_words[first + i]);
      u_source.push(in_words[first + i], 0);
    end
    u_sink.hold(100000);
    wait_sent();
    limit = cycle + 500;
    while (sym_out_valid !== 1'b1) begin
      if (cycle > limit)
        fatal($sformatf("sym_out shows nothing 500 cycles after %0d symbols in bypass", count));
      tick();
    end
    // the rest queue up behind the symbol shown
    tick(60);

    // ready rises one edge after the hold ends, because the sink has already set it for the coming edge
    received_before = u_sink.received;
    u_sink.hold(0);
    if (ready_at_e0)
      tick();
    core_reset_begin();
    tick();
    u_sink.expected.delete();
    tick(low_edges - 1);
    core_reset_end();

    // The stalled symbol leaves at E0 if the sink is ready then, else at E0 + 1. After a transfer at E0 one more
    // may leave at E0 + 1, and none leaves later.
    if (taken_at(e0) != int'(ready_at_e0))
      error($sformatf("%0d symbols taken at E0, expected %0d", taken_at(e0), ready_at_e0));
    if (taken_at(e0 + 1) > 1 || (!ready_at_e0 && taken_at(e0 + 1) != 1))
      error($sformatf("%0d symbols taken at E0 + 1, expected %0s", taken_at(e0 + 1), ready_at_e0 ? "0 or 1" : "1"));
    if (u_sink.received - received_before != taken_at(e0) + taken_at(e0 + 1))
      error($sformatf("%0d symbols taken at sym_out around the reset at edge %0d, %0d of them at E0 or E0 + 1",
                      u_sink.received - received_before, e0, taken_at(e0) + taken_at(e0 + 1)));
    $display("sym_out stalled at rst_n with the sink ready from %0s, %0d symbols taken at E0 and %0d at E0 + 1",
             ready_at_e0 ? "E0" : "E0 + 1", taken_at(e0), taken_at(e0 + 1));
    wait_core_ready();
    tick(40);
    check_counts();
  endtask

  task automatic test_reset_meet();
    logic [31:0] value;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    int          handshakes;

    write_reg(TABLE_ADDR, 32'h0);
    table_g[0] = 32'h1234_5678;
    table_d[0] = 32'h0abc_def0;
    write_reg(TABLE_G, table_g[0]);
    write_reg(TABLE_D, table_d[0]);

    // rst_n low for one edge while a table read is pending
    for (int k = 0; k < 8; k++) begin
      handshakes = u_axi.ar_count;
      fork
        raw_access(1'b0, '0, '0, '0, 1'b1, TABLE_G);
        begin
          while (u_axi.ar_count == handshakes)
            tick();
          while (cycle < u_axi.ar_cycle + k)
            tick();
          one_edge_reset();
        end
      join
      read_resp = u_axi.got_read_resp;
      value = u_axi.got_read_data;
      if (u_axi.aborted)
        error($sformatf("table read with rst_n at handshake + %0d never completed", k));
      else if (u_axi.r_cycle > e0 && read_resp !== SLVERR)
        error($sformatf("table read answered %s at edge E0 + %0d, after the reset", resp_name(read_resp),
                        u_axi.r_cycle - e0));
      else if (read_resp === OKAY && value !== table_g[0])
        error($sformatf("table read before the reset returned %08h", value));
      wait_core_ready();
      check_reg(TABLE_ADDR, 32'h0, TABLE_ADDR_MASK);
      check_reg(TABLE_G, table_g[0]);
    end

    // a write of PASSES just after rst_n rises is refused or takes effect
    for (int k = 0; k < 12; k++) begin
      core_reset_begin();
      tick(3);
      core_reset_end();
      tick();
      while (cycle < h0 + k)
        tick();
      raw_access(1'b1, PASSES, 32'h1, 4'hf, 1'b0, '0);
      write_resp = u_axi.got_write_resp;
      if (u_axi.offer_cycle >= h0 + 8 && write_resp !== OKAY)
        error($sformatf("PASSES write offered at H0 + %0d answered %s", u_axi.offer_cycle - h0,
                        resp_name(write_resp)));
      wait_core_ready();
      if (write_resp === OKAY)
        check_reg(PASSES, 32'h1, 32'h3);
      else if (write_resp === SLVERR)
        check_reg(PASSES, 32'h3, 32'h3);
      else
        error($sformatf("PASSES write offered at H0 + %0d got no response", u_axi.offer_cycle - h0));
    end

    // rst_n low for one edge against a tap write
    for (int k = 0; k < 6; k++) begin
      handshakes = u_axi.aw_count;
      fork
        raw_access(1'b1, TAP_H + 4, 32'h0765_0432, 4'hf, 1'b0, '0);
        begin
          while (u_axi.aw_count == handshakes)
            tick();
          while (cycle < u_axi.aw_cycle + k)
            tick();
          one_edge_reset();
        end
      join
      write_resp = u_axi.got_write_resp;
      if (u_axi.b_cycle > e0 && write_resp !== SLVERR)
        error($sformatf("TAP_H[1] write answered %s at edge E0 + %0d, after the reset",
                        resp_name(write_resp), u_axi.b_cycle - e0));
      wait_core_ready();
      check_reg(TAP_H + 4, 32'h0);
    end

    // A read of ID and a write of TAP_C[5] taken together at H0 + 3 to H0 + 8, the write held behind the read.
    // One taken by H0 + 7 meets core ready low. The reset phase alternates so that the AXI edges meet every clk
    // edge.
    for (int edge_after = 3; edge_after <= 8; edge_after++) begin
      logic [31:0] tap = 32'h0123_0450 + 32'(edge_after);
      longint      write_taken;
      longint      read_taken;
      u_axi.step();
      tick(edge_after % 2);
      one_edge_reset();
      tick();
      while (cycle < h0 + edge_after - 2)
        tick();
      raw_access(1'b1, TAP_C + 20, tap, 4'hf, 1'b1, ID);
      write_taken = ((u_axi.aw_cycle > u_axi.w_cycle) ? u_axi.aw_cycle : u_axi.w_cycle) - h0;
      read_taken = u_axi.ar_cycle - h0;
      write_resp = u_axi.got_write_resp;
      read_resp = u_axi.got_read_resp;
      if (read_taken <= 7 && read_resp !== SLVERR)
        error($sformatf("ID read taken at H0 + %0d answered %s at H0 + %0d", read_taken, resp_name(read_resp),
                        u_axi.r_cycle - h0));
      else if (u_axi.got_read_data !== ((read_resp === OKAY) ? ID_VALUE : 32'h0))
        error($sformatf("ID read answered %s returned %08h", resp_name(read_resp), u_axi.got_read_data));
      if (write_taken <= 7 && write_resp !== SLVERR)
        error($sformatf("TAP_C[5] write taken at H0 + %0d behind a read answered %s at H0 + %0d", write_taken,
                        resp_name(write_resp), u_axi.b_cycle - h0));
      wait_core_ready();
      read_reg(TAP_C + 20, value);
      if (value !== ((write_taken > 7 && write_resp === OKAY) ? tap : 32'h0))
        error($sformatf("TAP_C[5] reads %08h after its write taken at H0 + %0d was answered %s", value, write_taken,
                        resp_name(write_resp)));
    end

    // rst_n while a read waits in the slave behind an unaccepted response
    for (int k = 1; k <= 5; k++) begin
      handshakes = u_axi.ar_count;
      fork
        u_axi.read_behind(ID, ID, 16);
        begin
          while (u_axi.ar_count < handshakes + 2)
            tick();
          while (cycle < u_axi.ar_cycle + k)
            tick();
          one_edge_reset();
        end
      join
      if (u_axi.got_second_resp !== SLVERR || u_axi.got_second_data !== 32'h0)
        error($sformatf("ID read taken at E0 - %0d behind a held response answered %s with %08h at E0 + %0d",
                        e0 - u_axi.ar_cycle, resp_name(u_axi.got_second_resp), u_axi.got_second_data,
                        u_axi.r_cycle - e0));
      wait_core_ready();
    end

    // rst_n while a write waits in the slave behind an unaccepted response
    for (int k = 1; k <= 5; k++) begin
      longint taken;
      handshakes = u_axi.aw_count;
      fork
        u_axi.write_behind(TAP_H + 24, 32'h0321_0654, TAP_C + 24, 32'h0456_0789, 16);
        begin
          while (u_axi.aw_count == handshakes)
            tick();
          taken = (u_axi.aw_cycle > u_axi.w_cycle) ? u_axi.aw_cycle : u_axi.w_cycle;
          while (cycle < taken + k)
            tick();
          one_edge_reset();
        end
      join
      if (u_axi.got_second_resp !== SLVERR)
        error($sformatf("TAP_C[6] write taken at E0 - %0d behind a held response answered %s at E0 + %0d", e0 - taken,
                        resp_name(u_axi.got_second_resp), u_axi.b_cycle - e0));
      wait_core_ready();
      read_reg(TAP_C + 24, value);
      if (value !== 32'h0)
        error($sformatf("TAP_C[6] reads %08h after its write taken at E0 - %0d behind a held response", value,
                        e0 - taken));
    end

    // AW and W taken on different edges around the rise of core ready
    // The later handshake decides. One at H0 + 8 may get either answer, provided that the register agrees with it.
    for (int trial = 0; trial < 16; trial++) begin
      int          start = (trial < 8) ? 3 : 5;
      int          apart = 1 + trial[2];
      bit          address_first = trial[1];
      logic [31:0] tap = 32'h0234_0560 + 32'(trial);
      longint      aw_taken;
      longint      w_taken;
      longint      taken;
      u_axi.step();
      tick(trial % 2);
      one_edge_reset();
      tick();
      while (cycle < h0 + start - 2)
        tick();
      raw_access(1'b1, TAP_C + 24, tap, 4'hf, 1'b0, '0, address_first ? 0 : apart, address_first ? apart : 0);
      aw_taken = u_axi.aw_cycle - h0;
      w_taken = u_axi.w_cycle - h0;
      taken = (aw_taken > w_taken) ? aw_taken : w_taken;
      write_resp = u_axi.got_write_resp;
      if ((taken <= 7 && write_resp !== SLVERR) || (taken >= 9 && write_resp !== OKAY))
        error($sformatf("TAP_C[6] write with AW taken at H0 + %0d and W at H0 + %0d answered %s at H0 + %0d",
                        aw_taken, w_taken, resp_name(write_resp), u_axi.b_cycle - h0));
      wait_core_ready();
      read_reg(TAP_C + 24, value);
      if (value !== ((write_resp === OKAY) ? tap : 32'h0))
        error($sformatf("TAP_C[6] reads %08h after its write with AW taken at H0 + %0d and W at H0 + %0d answered %s",
                        value, aw_taken, w_taken, resp_name(write_resp)));
    end

    // rst_n against transfers at sym_out
    load_case("bypass");
    reset_stalled_output(100, 40, 1'b0, 1);
    reset_stalled_output(200, 40, 1'b1, 3);

    // traffic after the meetings
    for (int i = 0; i < 50; i++) begin
      u_sink.expect_word(out_words[i]);
      u_source.push(in_words[i], random_gap(1));
    end
    wait_received(50);
    wait_idle(1'b0, 500);
    check_counts();
    check_reg(STATUS, idle_status(1'b0));
  endtask

  // MAIN

  bit started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case (test)
      "workload":       watchdog = 70000;
      "bypass":         watchdog = 20000;
      "enable":         watchdog = 60000;
      "flush":          watchdog = 90000;
      "reset":          watchdog = 60000;
      "axi_reset":      watchdog = 40000;
      "config":         watchdog = 40000;
      "backpressure":   watchdog = 60000;
      "axi_same_cycle": watchdog = 20000;
      "passes":         watchdog = 120000;
      "reset_meet":     watchdog = 30000;
      default:          fatal($sformatf("no test named %s", test));
    endcase
    start_up();
    started = 1'b1;
  end

  // Each test runs in a process of its own, which keeps the simulator's code for each small.
  initial begin
    wait (started);
    if (test == "workload") begin
      test_workload();
      close_test();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test == "bypass") begin
      test_bypass();
      close_test();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test == "enable") begin
      test_enable();
      test_enable_meetings();
      close_test();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test == "flush") begin
      test_flush();
      test_flush_meetings();
      close_test();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test == "reset") begin
      test_reset();
      close_test();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test == "axi_reset") begin
      test_axi_reset();
      close_test();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test == "config") begin
      test_config();
      close_test();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test == "backpressure") begin
      test_backpressure();
      close_test();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test == "axi_same_cycle") begin
      test_axi_same_cycle();
      close_test();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test == "passes") begin
      test_passes();
      close_test();
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test == "reset_meet") begin
      test_reset_meet();
      close_test();
      finish_bench();
    end
  end

endmodule
