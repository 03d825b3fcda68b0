// Iterative symbol predistorter for one DVB-S2X carrier.
module muleta_dpd #(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         sym_in_valid,
  output logic         sym_in_ready,
  input  logic [31:0]  sym_in_data,
  output logic         sym_out_valid,
  input  logic         sym_out_ready,
  output logic [31:0]  sym_out_data,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic [511:0] dac_bus_in,
  output logic [511:0] dac_bus_out,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  if (ENGINES < 2 || ENGINES > 5) begin : gen_engines_out_of_range
    $fatal(1, "muleta_dpd: ENGINES must be 2 to 5");
  end

  // Leaves of the reset tree: one an engine, then loader, drain, register file.
  localparam int LEAVES = ENGINES + 3;
  localparam int LEAF_LOADER = ENGINES;
  localparam int LEAF_DRAIN = ENGINES + 1;
  localparam int LEAF_REGFILE = ENGINES + 2;

  // RESET
  logic [LEAVES-1:0] rst;
  logic              hold;
  logic              force_open;
  logic              port_clear;

  dpd_reset_tree #(.LEAVES(LEAVES)) u_reset_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst        (rst),
    .hold       (hold),
    .force_open (force_open)
  );

  assign port_clear = !rst_n || hold;

  // The output side clears one edge later, through a flop of its own: rst_n
  // enters on the west edge, and the output side stands in the south-east
  // corner, a die's width away.
  logic out_clear;

  always_ff @(posedge clk) begin
    out_clear <= port_clear;
  end

  // INPUT PATH
  logic        in_slice_valid;
  logic        in_slice_ready;
  logic [31:0] in_slice_data;
  logic        in_taken;
  logic        in_fifo_clock_enable;
  logic        in_fifo_gclk;
  logic        in_fifo_valid;
  logic        in_fifo_ready;
  logic [31:0] in_fifo_data;

  dpd_port_slice #(.WIDTH(32)) u_sym_in_slice (
    .clk       (clk),
    .clear     (port_clear),
    .in_valid  (sym_in_valid),
    .in_ready  (sym_in_ready),
    .in_data   (sym_in_data),
    .out_valid (in_slice_valid),
    .out_ready (in_slice_ready),
    .out_data  (in_slice_data),
    .in_taken  (in_taken),
    .out_taken ()
  );

  dpd_clock_gate u_cg_input_fifo (
    .clk     (clk),
    .enable  (in_fifo_clock_enable || force_open),
    .scan_en (scan_en),
    .gclk    (in_fifo_gclk)
  );

  dpd_fifo u_input_fifo (
    .clk          (clk),
    .gclk         (in_fifo_gclk),
    .clear        (port_clear),
    .in_valid     (in_slice_valid),
    .in_ready     (in_slice_ready),
    .in_data      (in_slice_data),
    .in_space     (),
    .out_valid    (in_fifo_valid),
    .out_ready    (in_fifo_ready),
    .out_data     (in_fifo_data),
    .clock_enable (in_fifo_clock_enable)
  );

  // CONFIGURATION
  logic [191:0] taps_h;
  logic [191:0] taps_c;
  logic [1:0]   passes;
  logic         mode;
  logic         stop;
  logic         flush;

  // LOADER
  logic               loader_gclk;
  logic               loader_clock_enable;
  logic               loader_ready;
  logic               loader_busy;
  logic               loader_flushing;
  logic [ENGINES-1:0] load_free;
  logic [ENGINES-1:0] load_we;
  logic [5:0]         load_row;
  logic [27:0]        load_word;
  logic [ENGINES-1:0] load_done;
  logic [ENGINES-1:0] load_drop;
  logic [5:0]         load_count;

  dpd_clock_gate u_cg_loader (
    .clk     (clk),
    .enable  (loader_clock_enable || force_open),
    .scan_en (scan_en),
    .gclk    (loader_gclk)
  );

  dpd_loader #(.ENGINES(ENGINES)) u_loader (
    .clk          (loader_gclk),
    .rst          (rst[LEAF_LOADER]),
    .mode         (mode),
    .stop         (stop),
    .flush        (flush),
    .in_valid     (in_fifo_valid),
    .in_ready     (loader_ready),
    .in_data      (in_fifo_data),
    .load_free    (load_free),
    .load_we      (load_we),
    .load_row     (load_row),
    .load_word    (load_word),
    .load_done    (load_done),
    .load_drop    (load_drop),
    .load_count   (load_count),
    .busy         (loader_busy),
    .flushing     (loader_flushing),
    .clock_enable (loader_clock_enable)
  );

  // ENGINES
  logic [ENGINES-1:0]    drain_ready;
  logic [ENGINES*6-1:0]  drain_count;
  logic [ENGINES*28-1:0] drain_word;
  logic [ENGINES-1:0]    drain_re;
  logic [5:0]            drain_row;
  logic [ENGINES-1:0]    drain_done;
  logic                  table_we;
  logic [ENGINES-1:0]    table_re;
  logic [ENGINES-1:0]    table_active;
  logic [6:0]            table_entry;
  logic [63:0]           table_wdata;
  logic [ENGINES*64-1:0] table_rdata;
  logic [ENGINES-1:0]    engine_busy;

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    logic engine_gclk;

    dpd_clock_gate u_cg_engine (
      .clk     (clk),
      .enable  (engine_busy[e] || load_we[e] || load_done[e] || load_drop[e] || drain_re[e] || drain_done[e]
                || table_we || table_active[e] || force_open),
      .scan_en (scan_en),
      .gclk    (engine_gclk)
    );

    dpd_engine u_engine (
      .clk         (engine_gclk),
      .rst         (rst[e]),
      .taps_h      (taps_h),
      .taps_c      (taps_c),
      .passes      (passes),
      .load_free   (load_free[e]),
      .load_we     (load_we[e]),
      .load_row    (load_row),
      .load_word   (load_word),
      .load_done   (load_done[e]),
      .load_drop   (load_drop[e]),
      .load_count  (load_count),
      .drain_ready (drain_ready[e]),
      .drain_count (drain_count[e*6 +: 6]),
      .drain_re    (drain_re[e]),
      .drain_row   (drain_row),
      .drain_word  (drain_word[e*28 +: 28]),
      .drain_done  (drain_done[e]),
      .table_we    (table_we),
      .table_re    (table_re[e]),
      .table_entry (table_entry),
      .table_wdata (table_wdata),
      .table_rdata (table_rdata[e*64 +: 64]),
      .busy        (engine_busy[e])
    );
  end

  // DRAIN
  logic        drain_gclk;
  logic        drain_clock_enable;
  logic        drain_bypass_ready;
  logic        drain_busy;
  logic        out_fifo_valid_in;
  logic [31:0] out_fifo_data_in;
  logic        out_fifo_space;
  logic        out_space_q;

  // The output FIFO's space crosses to the drain, and through the bypass on
  // to the input FIFO, in a cycle of its own. The FIFO reports space with one
  // word more in hand for that cycle.
  always_ff @(posedge clk) begin
    out_space_q <= out_fifo_space;
  end

  dpd_clock_gate u_cg_drain (
    .clk     (clk),
    .enable  (drain_clock_enable || force_open),
    .scan_en (scan_en),
    .gclk    (drain_gclk)
  );

  dpd_drain #(.ENGINES(ENGINES)) u_drain (
    .clk          (drain_gclk),
    .rst          (rst[LEAF_DRAIN]),
    .mode         (mode),
    .stop         (stop),
    .drain_ready  (drain_ready),
    .drain_count  (drain_count),
    .drain_word   (drain_word),
    .drain_re     (drain_re),
    .drain_row    (drain_row),
    .drain_done   (drain_done),
    .in_valid     (in_fifo_valid),
    .in_ready     (drain_bypass_ready),
    .in_data      (in_fifo_data),
    .out_valid    (out_fifo_valid_in),
    .out_data     (out_fifo_data_in),
    .out_space    (out_space_q),
    .busy         (drain_busy),
    .clock_enable (drain_clock_enable)
  );

  assign in_fifo_ready = loader_ready || drain_bypass_ready;

  // OUTPUT PATH
  logic        out_fifo_gclk;
  logic        out_fifo_clock_enable;
  logic        out_fifo_valid;
  logic        out_fifo_ready;
  logic [31:0] out_fifo_data;
  logic        out_taken;

  dpd_clock_gate u_cg_output_fifo (
    .clk     (clk),
    .enable  (out_fifo_clock_enable || force_open),
    .scan_en (scan_en),
    .gclk    (out_fifo_gclk)
  );

  // The drain writes only while the FIFO reports space, so its ready is not needed.
  dpd_fifo u_output_fifo (
    .clk          (clk),
    .gclk         (out_fifo_gclk),
    .clear        (out_clear),
    .in_valid     (out_fifo_valid_in),
    .in_ready     (),
    .in_data      (out_fifo_data_in),
    .in_space     (out_fifo_space),
    .out_valid    (out_fifo_valid),
    .out_ready    (out_fifo_ready),
    .out_data     (out_fifo_data),
    .clock_enable (out_fifo_clock_enable)
  );

  dpd_port_slice #(.WIDTH(32)) u_sym_out_slice (
    .clk       (clk),
    .clear     (out_clear),
    .in_valid  (out_fifo_valid),
    .in_ready  (out_fifo_ready),
    .in_data   (out_fifo_data),
    .out_valid (sym_out_valid),
    .out_ready (sym_out_ready),
    .out_data  (sym_out_data),
    .in_taken  (),
    .out_taken (out_taken)
  );

  // REGISTER ACCESS
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_strobe;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        engaged;
  logic        core_ready;

  dpd_axil_slave u_axil_slave (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .answer          (answer),
    .answer_error    (answer_error),
    .answer_rdata    (answer_rdata),
    .engaged         (engaged),
    .core_ready      (core_ready)
  );

  dpd_regfile #(.ENGINES(ENGINES)) u_regfile (
    .clk             (clk),
    .rst             (rst[LEAF_REGFILE]),
    .rst_n           (rst_n),
    .hold            (hold),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .answer          (answer),
    .answer_error    (answer_error),
    .answer_rdata    (answer_rdata),
    .engaged         (engaged),
    .core_ready      (core_ready),
    .taps_h          (taps_h),
    .taps_c          (taps_c),
    .passes          (passes),
    .mode            (mode),
    .stop            (stop),
    .flush           (flush),
    .loader_busy     (loader_busy),
    .loader_flushing (loader_flushing),
    .drain_busy      (drain_busy),
    .engine_busy     (engine_busy),
    .window_loaded   (|load_done),
    .window_drained  (|drain_done),
    .in_taken        (in_taken),
    .out_taken       (out_taken),
    .table_we        (table_we),
    .table_re        (table_re),
    .table_active    (table_active),
    .table_entry     (table_entry),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata)
  );

  // DAC BUS
  dpd_bus_stages u_bus_stages (
    .clk     (clk),
    .bus_in  (dac_bus_in),
    .bus_out (dac_bus_out)
  );

  // SCAN
  assign scan_out = 16'd0;

endmodule
