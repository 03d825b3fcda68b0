// Configuration, status, counters and gain-table access on the core clock.
module dpd_regfile #(
  parameter int ENGINES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic                  request,
  input  logic                  request_write,
  input  logic [9:0]            request_address,
  input  logic [31:0]           request_wdata,
  input  logic [3:0]            request_strobe,
  output logic                  answer,
  output logic                  answer_error,
  output logic [31:0]           answer_rdata,
  output logic                  engaged,
  output logic                  core_ready,
  output logic [191:0]          taps_h,
  output logic [191:0]          taps_c,
  output logic [1:0]            passes,
  output logic                  mode,           // predistortion on
  output logic                  stop,           // intake stopped for a mode switch
  output logic                  flush,
  input  logic                  loader_busy,
  input  logic                  loader_flushing,
  input  logic                  drain_busy,
  input  logic [ENGINES-1:0]    engine_busy,
  input  logic                  window_loaded,
  input  logic                  window_drained,
  input  logic                  in_taken,
  input  logic                  out_taken,
  output logic                  table_we,
  output logic [ENGINES-1:0]    table_re,
  output logic [ENGINES-1:0]    table_active,   // engine clock needed for a table read
  output logic [6:0]            table_entry,
  output logic [63:0]           table_wdata,
  input  logic [ENGINES*64-1:0] table_rdata
);

  localparam logic [31:0] IDENTITY = 32'h4D44_0100;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,     // gain table read on its way back
    ANSWER
  } step_t;

  step_t       step;
  logic        clear;
  logic        enable;
  logic        switching;
  logic [2:0]  quiet_cycles;
  logic        quiet;
  logic        busy;
  logic [5:0]  windows;         // loaded and not yet drained
  logic [ENGINES-1:0] engine_busy_q;
  logic [31:0] in_count;
  logic [31:0] out_count;
  logic [2:0]  table_engine;
  logic [31:0] staged_g;
  logic [ENGINES-1:0] table_pending;
  logic        table_half;

  // decoded access
  logic        hit_ctrl;
  logic        hit_passes;
  logic        hit_status;
  logic        hit_id;
  logic        hit_in_count;
  logic        hit_out_count;
  logic        hit_tap_h;
  logic        hit_tap_c;
  logic        hit_table_addr;
  logic        hit_table_g;
  logic        hit_table_d;
  logic [2:0]  tap;

  logic        known;
  logic        read_only;
  logic        guarded;
  logic        refused;
  logic        table_read;
  logic        ctrl_write;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [63:0] table_word;

  // CORE READY
  always_ff @(posedge clk) begin
    core_ready <= rst_n && !hold;
  end

  assign clear = !rst_n || !core_ready;

  // DECODE
  always_ff @(posedge clk) begin
    if (step == IDLE) begin
      hit_ctrl <= request_address == 10'h000;
      hit_passes <= request_address == 10'h001;
      hit_status <= request_address == 10'h002;
      hit_id <= request_address == 10'h003;
      hit_in_count <= request_address == 10'h004;
      hit_out_count <= request_address == 10'h005;
      hit_tap_h <= request_address[9:3] == 7'h02;
      hit_tap_c <= request_address[9:3] == 7'h03;
      hit_table_addr <= request_address == 10'h020;
      hit_table_g <= request_address == 10'h021;
      hit_table_d <= request_address == 10'h022;
      tap <= request_address[2:0];
    end
  end

  assign known = hit_ctrl || hit_passes || hit_status || hit_id || hit_in_count || hit_out_count
               || hit_tap_h || hit_tap_c || hit_table_addr || hit_table_g || hit_table_d;
  assign read_only = hit_status || hit_id || hit_in_count || hit_out_count;
  assign guarded = hit_passes || hit_tap_h || hit_tap_c || hit_table_d;
  assign table_read = !request_write && (hit_table_g || hit_table_d);
  assign ctrl_write = core_ready && step == DECODE && !refused && request_write && hit_ctrl;

  always_comb begin
    refused = !known;
    if (request_write) begin
      if (request_strobe != 4'hF || read_only)
        refused = 1'b1;
      if (guarded && busy)
        refused = 1'b1;
      if (hit_passes && request_wdata[1:0] == 2'd0)
        refused = 1'b1;
    end else if (table_read) begin
      if (busy || table_engine >= 3'(ENGINES))
        refused = 1'b1;
    end
  end

  // READ DATA
  always_comb begin
    status_value = 32'd0;
    status_value[0] = mode;
    status_value[1] = busy;
    status_value[2] = switching;
    status_value[3] = flush || loader_flushing;
    status_value[8 +: ENGINES] = engine_busy_q;
    status_value[19:16] = 4'(ENGINES);
  end

  // TAP READ
  // Taps are selected by constant slices, one a tap, so every reader of the
  // RTL builds the same multiplexer.
  logic [23:0] tap_h_read;
  logic [23:0] tap_c_read;

  always_comb begin
    tap_h_read = '0;
    tap_c_read = '0;
    for (int t = 0; t < 8; t++) begin
      if (tap == 3'(t)) begin
        tap_h_read = taps_h[24*t +: 24];
        tap_c_read = taps_c[24*t +: 24];
      end
    end
  end

  // The decode is one-hot, so the read data is a flat AND-OR.
  assign read_value = ({32{hit_ctrl}} & {31'd0, enable})
                    | ({32{hit_passes}} & {30'd0, passes})
                    | ({32{hit_status}} & status_value)
                    | ({32{hit_id}} & IDENTITY)
                    | ({32{hit_in_count}} & in_count)
                    | ({32{hit_out_count}} & out_count)
                    | ({32{hit_tap_h}} & {4'd0, tap_h_read[23:12], 4'd0, tap_h_read[11:0]})
                    | ({32{hit_tap_c}} & {4'd0, tap_c_read[23:12], 4'd0, tap_c_read[11:0]})
                    | ({32{hit_table_addr}} & {21'd0, table_engine, 1'b0, table_entry});

  assign table_word = table_rdata[64*table_engine +: 64];

  // ACCESS
  always_ff @(posedge clk) begin
    if (clear) begin
      step <= IDLE;
      engaged <= 1'b0;
      answer <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          if (request) begin
            step <= DECODE;
            engaged <= 1'b1;
          end
        end

        DECODE: begin
          answer_error <= refused;
          answer_rdata <= refused ? 32'd0 : read_value;
          if (table_read && !refused) begin
            step <= TABLE;
          end else begin
            step <= ANSWER;
            answer <= 1'b1;
          end
        end

        TABLE: begin
          if (table_pending == '0 && !(|table_re)) begin
            step <= ANSWER;
            answer <= 1'b1;
            answer_rdata <= table_half ? table_word[63:32] : table_word[31:0];
          end
        end

        ANSWER: begin
          if (!request) begin
            step <= IDLE;
            engaged <= 1'b0;
            answer <= 1'b0;
          end
        end

        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // CONFIGURATION AND TABLE PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      mode <= 1'b0;
      passes <= 2'd3;
      taps_h <= 192'h400;
      taps_c <= 192'h400;
      table_entry <= 7'd0;
      table_engine <= 3'd0;
      staged_g <= 32'd0;
      flush <= 1'b0;
      switching <= 1'b0;
      table_we <= 1'b0;
      table_re <= '0;
      table_pending <= '0;
    end else begin
      flush <= 1'b0;
      table_we <= 1'b0;
      table_re <= '0;
      table_pending <= table_re;
      if (table_we)
        table_entry <= table_entry + 7'd1;

      // A write in the cycle that samples rst_n low may still land, since
      // the reset clears it three edges later; its answer is SLVERR.
      if (core_ready && step == DECODE && !refused) begin
        if (request_write) begin
          if (hit_ctrl) begin
            enable <= request_wdata[0];
            if (request_wdata[0] != enable)
              switching <= 1'b1;
            flush <= mode && (request_wdata[1] || request_wdata[0] != enable);
          end
          if (hit_passes)
            passes <= request_wdata[1:0];
          for (int t = 0; t < 8; t++) begin
            if (hit_tap_h && tap == 3'(t))
              taps_h[24*t +: 24] <= {request_wdata[27:16], request_wdata[11:0]};
            if (hit_tap_c && tap == 3'(t))
              taps_c[24*t +: 24] <= {request_wdata[27:16], request_wdata[11:0]};
          end
          if (hit_table_addr) begin
            table_entry <= request_wdata[6:0];
            table_engine <= request_wdata[10:8];
          end
          if (hit_table_g)
            staged_g <= request_wdata;
          if (hit_table_d) begin
            table_we <= 1'b1;
            table_wdata <= {request_wdata, staged_g};
          end
        end else if (table_read) begin
          table_re <= ENGINES'(1) << table_engine;
          table_half <= hit_table_d;
        end
      end

      // MODE SWITCH
      // The mode switches once the loader, the engines and the drain have
      // stayed empty long enough for every status flop to have caught up.
      // It waits out a CTRL write, whose new enable it would else overwrite.
      if (switching && quiet_cycles == 3'd7 && !ctrl_write) begin
        mode <= enable;
        switching <= 1'b0;
      end
    end
  end

  // QUIET
  always_ff @(posedge clk) begin
    engine_busy_q <= engine_busy;
    quiet <= !loader_busy && !loader_flushing && !drain_busy && engine_busy_q == '0
          && windows == 6'd0 && !flush;
    busy <= enable || mode || switching || !quiet;
    if (rst || !switching || !quiet)
      quiet_cycles <= 3'd0;
    else if (quiet_cycles != 3'd7)
      quiet_cycles <= quiet_cycles + 3'd1;
  end

  // WINDOWS IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst)
      windows <= 6'd0;
    else
      windows <= windows + {5'd0, window_loaded} - {5'd0, window_drained};
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      in_count <= 32'd0;
      out_count <= 32'd0;
    end else begin
      in_count <= in_count + {31'd0, in_taken};
      out_count <= out_count + {31'd0, out_taken};
    end
  end

  assign stop = switching;
  assign table_active = table_re | table_pending;

endmodule
