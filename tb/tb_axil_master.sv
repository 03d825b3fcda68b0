`timescale 1ns/1ps

module tb_axil_master (
  input  logic        clk,
  input  logic        axi_clk,
  input  longint      cycle,
  output logic        axi_rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  int     errors = 0;
  int     timeout_steps = 600;
  bit     abort = 0;
  bit     aborted = 0;
  bit     started = 1'b0;              // the first axi_rst_n has acted

  // clk cycle of the last handshakes, responses and offers
  longint aw_cycle, w_cycle, ar_cycle, b_cycle, r_cycle, offer_cycle;
  int     ar_count = 0;
  int     aw_count = 0;

  initial begin
    axi_rst_n = 1'b0;
    awaddr    = '0;
    awvalid   = 1'b0;
    wdata     = '0;
    wstrb     = '0;
    wvalid    = 1'b0;
    bready    = 1'b0;
    araddr    = '0;
    arvalid   = 1'b0;
    rready    = 1'b0;
  end

  function automatic void error(string text);
    errors++;
    $display("ERROR: cycle %0d: axi: %s", cycle, text);
  endfunction

  // Steps fall just after the clk falling edge inside the axi_clk high phase, well clear of
  // both clocks' rising edges.
  task automatic step();
    @(posedge axi_clk);
    @(negedge clk);
    #0.001;
  endtask

  // RESET

  task automatic hold_reset();
    axi_rst_n = 1'b0;
    abort     = 1'b1;
    awvalid   = 1'b0;
    wvalid    = 1'b0;
    arvalid   = 1'b0;
    bready    = 1'b0;
    rready    = 1'b0;
  endtask

  task automatic release_reset();
    axi_rst_n = 1'b1;
    abort     = 1'b0;
  endtask

  // Resets the slave for the given number of axi_clk edges, starting at the next one.
  task automatic pulse_reset(int edges);
    hold_reset();
    repeat (edges) step();
    release_reset();
  endtask

  // ACCESS REQUESTS

  // Callers fill these fields and wait in run(). One process serves every access and checks its
  // answer, so that code is built once however many accesses a test makes.
  bit          req_write;
  bit          req_read;
  logic [11:0] req_write_addr;
  logic [31:0] req_write_data;
  logic [3:0]  req_write_strb;
  logic [11:0] req_read_addr;
  int          req_delay [5];          // aw, w, ar, b, r in axi_clk cycles
  bit          req_check;
  logic [1:0]  want_write_resp;
  logic [1:0]  want_read_resp;
  logic [31:0] want_read_data;
  logic [31:0] want_read_mask;
  logic [1:0]  got_write_resp;
  logic [1:0]  got_read_resp;
  logic [31:0] got_read_data;
  int          requested = 0;
  int          served = 0;

  task automatic run();
    requested++;
    wait (served == requested);
  endtask

  task automatic access(bit do_write, logic [11:0] write_addr, logic [31:0] write_data, logic [3:0] write_strb,
                        bit do_read, logic [11:0] read_addr, int aw_delay, int w_delay, int ar_delay,
                        int b_delay, int r_delay);
    req_write      = do_write;
    req_write_addr = write_addr;
    req_write_data = write_data;
    req_write_strb = write_strb;
    req_read       = do_read;
    req_read_addr  = read_addr;
    req_delay      = '{aw_delay, w_delay, ar_delay, b_delay, r_delay};
    req_check      = 1'b0;
    run();
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] value, logic [3:0] strobe = 4'hf, logic [1:0] want = 2'b00);
    req_write       = 1'b1;
    req_write_addr  = addr;
    req_write_data  = value;
    req_write_strb  = strobe;
    req_read        = 1'b0;
    req_delay       = '{0, 0, 0, 0, 0};
    req_check       = 1'b1;
    want_write_resp = want;
    run();
  endtask

  task automatic read(logic [11:0] addr, logic [31:0] want = '0, logic [31:0] mask = '0, logic [1:0] want_resp = 2'b00);
    req_write      = 1'b0;
    req_read       = 1'b1;
    req_read_addr  = addr;
    req_delay      = '{0, 0, 0, 0, 0};
    req_check      = 1'b1;
    want_read_resp = want_resp;
    want_read_data = want;
    want_read_mask = mask;
    run();
  endtask

  initial forever begin
    wait (started && served != requested);
    serve();
    if (req_check && !aborted)
      check_answer();
    served++;
  end

  function automatic string reg_name(logic [11:0] addr);
    case (addr & 12'hffc)
      12'h000: return "CTRL";
      12'h004: return "PASSES";
      12'h008: return "STATUS";
      12'h00c: return "ID";
      12'h010: return "IN_COUNT";
      12'h014: return "OUT_COUNT";
      12'h080: return "TABLE_ADDR";
      12'h084: return "TABLE_G";
      12'h088: return "TABLE_D";
      default: begin
        if (addr >= 12'h040 && addr < 12'h060)
          return $sformatf("TAP_H[%0d]", addr[4:2]);
        if (addr >= 12'h060 && addr < 12'h080)
          return $sformatf("TAP_C[%0d]", addr[4:2]);
        return $sformatf("address %03h", addr);
      end
    endcase
  endfunction

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      2'b11:   return "DECERR";
      default: return "none";
    endcase
  endfunction

  function automatic void check_answer();
    if (req_write && got_write_resp !== want_write_resp)
      error($sformatf("write of %08h to %s with strobe %h answered %s, expected %s", req_write_data,
                      reg_name(req_write_addr), req_write_strb, resp_name(got_write_resp),
                      resp_name(want_write_resp)));
    if (req_read && got_read_resp !== want_read_resp)
      error($sformatf("read of %s answered %s, expected %s", reg_name(req_read_addr),
                      resp_name(got_read_resp), resp_name(want_read_resp)));
    else if (req_read && (got_read_data & want_read_mask) !== (want_read_data & want_read_mask))
      error($sformatf("%s reads %08h, expected %08h under mask %08h", reg_name(req_read_addr),
                      got_read_data, want_read_data, want_read_mask));
  endfunction

  task automatic serve();
    bit do_write = req_write;
    bit do_read  = req_read;
    bit aw_done  = !do_write;
    bit w_done   = !do_write;
    bit b_done   = !do_write;
    bit ar_done  = !do_read;
    bit r_done   = !do_read;
    bit aw_open  = 1'b0;
    bit w_open   = 1'b0;
    bit ar_open  = 1'b0;
    bit b_take   = 1'b0;
    bit r_take   = 1'b0;
    int steps    = 0;
    int b_wait   = 0;
    int r_wait   = 0;

    got_write_resp = 2'bxx;
    got_read_resp  = 2'bxx;
    got_read_data  = 'x;
    aborted        = 1'b0;

    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      // a call inside a step offers at once
      if (steps > 0 || !(axi_clk && !clk))
        step();
      if (abort) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        bready  = 1'b0;
        rready  = 1'b0;
        aborted = 1'b1;
        return;
      end

      // handshakes at the edge just passed
      if (aw_open) begin
        aw_open  = 1'b0;
        awvalid  = 1'b0;
        aw_done  = 1'b1;
        aw_cycle = cycle;
        aw_count++;
      end
      if (w_open) begin
        w_open  = 1'b0;
        wvalid  = 1'b0;
        w_done  = 1'b1;
        w_cycle = cycle;
      end
      if (ar_open) begin
        ar_open  = 1'b0;
        arvalid  = 1'b0;
        ar_done  = 1'b1;
        ar_cycle = cycle;
        ar_count++;
      end
      if (b_take) begin
        b_take = 1'b0;
        b_done = 1'b1;
        bready = 1'b0;
      end
      if (r_take) begin
        r_take = 1'b0;
        r_done = 1'b1;
        rready = 1'b0;
      end

      // offers
      if (!aw_done && !awvalid && steps >= req_delay[0]) begin
        awvalid = 1'b1;
        awaddr  = req_write_addr;
        offer_cycle = cycle;
      end
      if (!w_done && !wvalid && steps >= req_delay[1]) begin
        wvalid = 1'b1;
        wdata  = req_write_data;
        wstrb  = req_write_strb;
      end
      if (!ar_done && !arvalid && steps >= req_delay[2]) begin
        arvalid = 1'b1;
        araddr  = req_read_addr;
        offer_cycle = cycle;
      end

      // responses
      if (bvalid && (!do_write || b_done))
        error("bvalid with no write outstanding");
      else if (bvalid && !(aw_done && w_done))
        error("bvalid before both write handshakes");
      if (rvalid && (!do_read || r_done))
        error("rvalid with no read outstanding");
      else if (rvalid && !ar_done)
        error("rvalid before the read address handshake");

      if (do_write && !b_done) begin
        if (bvalid) begin
          if (b_wait == 0)
            b_cycle = cycle;
          bready = (b_wait >= req_delay[3]);
          b_wait++;
        end else begin
          bready = (req_delay[3] == 0);
        end
        if (bvalid && bready && aw_done && w_done) begin
          got_write_resp = bresp;
          b_take = 1'b1;
        end
      end
      if (do_read && !r_done) begin
        if (rvalid) begin
          if (r_wait == 0)
            r_cycle = cycle;
          rready = (r_wait >= req_delay[4]);
          r_wait++;
        end else begin
          rready = (req_delay[4] == 0);
        end
        if (rvalid && rready && ar_done) begin
          got_read_resp = rresp;
          got_read_data = rdata;
          r_take = 1'b1;
        end
      end

      // ready seen now holds until the next edge
      aw_open = awvalid && awready;
      w_open  = wvalid && wready;
      ar_open = arvalid && arready;

      steps++;
      if (steps > timeout_steps) begin
        error($sformatf("no completion within %0d axi_clk cycles (write %0b at %03h, read %0b at %03h)",
                        timeout_steps, do_write, req_write_addr, do_read, req_read_addr));
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        bready  = 1'b0;
        rready  = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
  endtask

  // READ BEHIND A HELD RESPONSE

  logic [1:0]  got_second_resp;
  logic [31:0] got_second_data;

  // Offers a second read once the first one's data shows and keeps rready low until the given number of
  // axi_clk cycles after the second is taken. The first answer lands in got_read_*, the second in got_second_*,
  // and ar_cycle and r_cycle belong to the second.
  task automatic read_behind(logic [11:0] first_addr, logic [11:0] second_addr, int hold);
    int steps = 0;

    got_read_resp   = 2'bxx;
    got_read_data   = 'x;
    got_second_resp = 2'bxx;
    got_second_data = 'x;
    rready          = 1'b0;
    if (!(axi_clk && !clk))
      step();

    // first read, answered and left waiting
    arvalid = 1'b1;
    araddr  = first_addr;
    while (!arready && steps < timeout_steps) begin
      step();
      steps++;
    end
    step();
    arvalid = 1'b0;
    ar_count++;
    while (!rvalid && steps < timeout_steps) begin
      step();
      steps++;
    end

    // second read
    arvalid = 1'b1;
    araddr  = second_addr;
    while (!arready && steps < timeout_steps) begin
      step();
      steps++;
    end
    step();
    arvalid  = 1'b0;
    ar_cycle = cycle;
    ar_count++;
    repeat (hold) step();

    // both answers in turn
    got_read_resp = rresp;
    got_read_data = rdata;
    rready = 1'b1;
    step();
    rready = 1'b0;
    while (!rvalid && steps < timeout_steps) begin
      step();
      steps++;
    end
    r_cycle         = cycle;
    got_second_resp = rresp;
    got_second_data = rdata;
    rready = 1'b1;
    step();
    rready = 1'b0;

    if (steps >= timeout_steps)
      error($sformatf("reads of %s and %s behind a held response not finished within %0d axi_clk cycles",
                      reg_name(first_addr), reg_name(second_addr), timeout_steps));
  endtask

  // WRITE BEHIND A HELD RESPONSE

  // Offers a second write once the first one's response shows and keeps bready low until the given number of
  // axi_clk cycles after both halves of the second are taken. The first answer lands in got_write_resp, the second
  // in got_second_resp, and aw_cycle, w_cycle and b_cycle belong to the second.
  task automatic write_behind(logic [11:0] first_addr, logic [31:0] first_data, logic [11:0] second_addr,
                              logic [31:0] second_data, int hold);
    int steps = 0;

    got_write_resp  = 2'bxx;
    got_second_resp = 2'bxx;
    bready          = 1'b0;
    if (!(axi_clk && !clk))
      step();

    // first write, answered and left waiting
    offer_write(first_addr, first_data, steps);
    while (!bvalid && steps < timeout_steps) begin
      step();
      steps++;
    end

    // second write
    offer_write(second_addr, second_data, steps);
    aw_count++;
    repeat (hold) step();

    // both answers in turn
    got_write_resp = bresp;
    bready = 1'b1;
    step();
    bready = 1'b0;
    while (!bvalid && steps < timeout_steps) begin
      step();
      steps++;
    end
    b_cycle         = cycle;
    got_second_resp = bresp;
    bready = 1'b1;
    step();
    bready = 1'b0;

    if (steps >= timeout_steps)
      error($sformatf("writes of %s and %s behind a held response not finished within %0d axi_clk cycles",
                      reg_name(first_addr), reg_name(second_addr), timeout_steps));
  endtask

  // AW and W offered together, each dropped after its own handshake
  task automatic offer_write(logic [11:0] addr, logic [31:0] data, inout int steps);
    bit aw_taken;
    bit w_taken;
    awvalid = 1'b1;
    awaddr  = addr;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = 4'hf;
    while ((awvalid || wvalid) && steps < timeout_steps) begin
      aw_taken = awvalid && awready;
      w_taken  = wvalid && wready;
      step();
      steps++;
      if (aw_taken) begin
        awvalid  = 1'b0;
        aw_cycle = cycle;
      end
      if (w_taken) begin
        wvalid = 1'b0;
        w_cycle = cycle;
      end
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
  endtask

  // PROTOCOL CHECKS

  logic [1:0]  reset_seen = 2'b00;     // axi_rst_n sampled at the last two edges, newest in [0]
  bit          b_held = 1'b0;
  bit          r_held = 1'b0;
  logic [1:0]  b_held_resp;
  logic [1:0]  r_held_resp;
  logic [31:0] r_held_data;

  always @(posedge axi_clk) begin
    reset_seen <= {reset_seen[0], axi_rst_n};
    if (!axi_rst_n)
      started <= 1'b1;
  end

  // Outputs are cleared from the first edge that samples the reset low through the first that
  // samples it high, and a response must hold until it is taken. Nothing is judged before the first
  // reset, because the handshakes are undefined at power-up.
  always begin
    @(negedge clk);
    #0.002;
    if (axi_clk && started) begin
      if (!reset_seen[0] || !reset_seen[1]) begin
        if (awready || wready || arready || bvalid || rvalid)
          error($sformatf("handshake outputs not clear in reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                          awready, wready, arready, bvalid, rvalid));
        b_held = 1'b0;
        r_held = 1'b0;
      end else begin
        if (b_held && !(bvalid && bresp == b_held_resp))
          error("write response changed before bready");
        if (r_held && !(rvalid && rresp == r_held_resp && rdata == r_held_data))
          error("read response changed before rready");
        b_held      = bvalid && !bready;
        b_held_resp = bresp;
        r_held      = rvalid && !rready;
        r_held_resp = rresp;
        r_held_data = rdata;
      end
    end
  end

endmodule
