// AXI4-Lite slave that passes one access at a time to the register file.
module dpd_axil_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        request,          // level, held until answered
  output logic        request_write,
  output logic [9:0]  request_address,  // word address
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strobe,
  input  logic        answer,           // level, held until the request drops
  input  logic        answer_error,
  input  logic [31:0] answer_rdata,
  input  logic        engaged,          // register file still owns an access
  input  logic        core_ready
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        reset_delay;
  logic        clear;
  logic        read_held;
  logic [9:0]  read_address;
  logic        address_held;
  logic [9:0]  write_address;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_first;       // the write was complete before the read came
  logic        read_refused;      // met core ready low while held
  logic        write_refused;

  logic        read_take;
  logic        address_take;
  logic        data_take;
  logic        read_held_next;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_complete;
  logic        read_go;
  logic        write_go;
  logic        read_answered;
  logic        write_answered;
  logic        answer_now;
  logic        refuse_now;
  logic        go_refused;

  // Ready and valid stay low for one cycle after the reset input rises.
  always_ff @(posedge axi_clk) begin
    reset_delay <= !axi_rst_n;
  end

  assign clear = !axi_rst_n || reset_delay;

  // DISPATCH
  assign read_take = s_axil_arvalid && s_axil_arready;
  assign address_take = s_axil_awvalid && s_axil_awready;
  assign data_take = s_axil_wvalid && s_axil_wready;
  assign write_complete = address_held && data_held && !s_axil_bvalid;
  assign read_go = !request && read_held && !s_axil_rvalid && !(write_complete && write_first);
  assign write_go = !request && write_complete && !read_go;

  // A request that the register file answers, or that meets core ready low,
  // leaves with a response. An access held at any edge with core ready low
  // is refused when its turn comes and never reaches the register file.
  assign answer_now = request && answer && core_ready;
  assign go_refused = read_go ? read_refused : write_refused;
  assign refuse_now = (request && !core_ready) || ((read_go || write_go) && (!core_ready || go_refused));
  assign read_answered = (answer_now || refuse_now) && (request ? !request_write : read_go);
  assign write_answered = (answer_now || refuse_now) && (request ? request_write : write_go);

  assign read_held_next = (read_held && !read_answered) || read_take;
  assign address_held_next = (address_held && !write_answered) || address_take;
  assign data_held_next = (data_held && !write_answered) || data_take;

  // CHANNELS
  always_ff @(posedge axi_clk) begin
    if (clear) begin
      s_axil_arready <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_bvalid <= 1'b0;
      read_held <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_first <= 1'b0;
      read_refused <= 1'b0;
      write_refused <= 1'b0;
      request <= 1'b0;
    end else begin
      read_held <= read_held_next;
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axil_arready <= !read_held_next;
      s_axil_awready <= !address_held_next;
      s_axil_wready <= !data_held_next;
      write_first <= address_held_next && data_held_next && (write_first || !read_held_next);
      read_refused <= read_held_next && (!core_ready || (read_refused && !read_answered));
      write_refused <= address_held_next && data_held_next && (!core_ready || (write_refused && !write_answered));

      if (!request && (read_go || write_go) && core_ready && !go_refused && !engaged)
        request <= 1'b1;
      else if (answer_now || refuse_now)
        request <= 1'b0;

      if (read_answered)
        s_axil_rvalid <= 1'b1;
      else if (s_axil_rready)
        s_axil_rvalid <= 1'b0;

      if (write_answered)
        s_axil_bvalid <= 1'b1;
      else if (s_axil_bready)
        s_axil_bvalid <= 1'b0;
    end
  end

  // CAPTURE
  always_ff @(posedge axi_clk) begin
    if (read_take)
      read_address <= s_axil_araddr[11:2];
    if (address_take)
      write_address <= s_axil_awaddr[11:2];
    if (data_take) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end

    if (!request && (read_go || write_go)) begin
      request_write <= write_go;
      request_address <= write_go ? write_address : read_address;
      request_wdata <= write_data;
      request_strobe <= write_strobe;
    end

    if (read_answered) begin
      s_axil_rresp <= answer_now ? (answer_error ? SLVERR : OKAY) : SLVERR;
      s_axil_rdata <= (answer_now && !answer_error) ? answer_rdata : 32'd0;
    end
    if (write_answered)
      s_axil_bresp <= answer_now ? (answer_error ? SLVERR : OKAY) : SLVERR;
  end

endmodule
