// In-order read-out of finished windows, with flag unpacking and the bypass path.
module dpd_drain #(
  parameter int ENGINES = 4,
  localparam int INDEX_BITS = $clog2(ENGINES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  mode,           // predistortion on
  input  logic                  stop,           // take no new bypass symbol
  input  logic [ENGINES-1:0]    drain_ready,
  input  logic [ENGINES*6-1:0]  drain_count,
  input  logic [ENGINES*28-1:0] drain_word,
  output logic [ENGINES-1:0]    drain_re,
  output logic [5:0]            drain_row,
  output logic [ENGINES-1:0]    drain_done,
  input  logic                  in_valid,       // bypass, from the input FIFO
  output logic                  in_ready,
  input  logic [31:0]           in_data,
  output logic                  out_valid,      // to the output FIFO
  output logic [31:0]           out_data,
  input  logic                  out_space,
  output logic                  busy,
  output logic                  clock_enable
);

  typedef enum logic [1:0] {
    IDLE,
    FLAGS,     // rows 0 to 3 and 60 to 63
    DATA,      // rows 4 to 3 + count
    FINISH     // last reads on their way back
  } state_t;

  state_t       state;
  logic [INDEX_BITS-1:0] engine;
  logic [2:0]   index;
  logic [5:0]   row;
  logic [5:0]   remaining;
  logic         read_valid;
  logic         read_flag;
  logic [1:0]   return_valid;
  logic [1:0]   return_flag;
  logic         word_valid;
  logic         word_flag;
  logic [27:0]  word;
  logic [223:0] flags;          // symbol k of the window in [4k+3:4k]

  logic         target_ready;
  logic [5:0]   target_count;
  logic [27:0]  target_word;
  logic         issue;
  logic         bypass_take;
  logic [INDEX_BITS-1:0] engine_next;

  assign target_ready = drain_ready[engine];
  assign target_count = drain_count[engine*6 +: 6];
  assign target_word = drain_word[engine*28 +: 28];
  assign issue = (state == FLAGS) || ((state == DATA) && out_space);
  assign engine_next = (engine == INDEX_BITS'(ENGINES - 1)) ? '0 : engine + 1'b1;

  // WINDOW CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      engine <= '0;
      drain_re <= '0;
      drain_done <= '0;
    end else begin
      drain_re <= '0;
      drain_done <= '0;
      if (issue)
        drain_re[engine] <= 1'b1;

      case (state)
        IDLE: begin
          if (mode && target_ready) begin
            state <= FLAGS;
            index <= 3'd0;
            remaining <= target_count;
          end
        end

        FLAGS: begin
          index <= index + 3'd1;
          row <= 6'd4;
          if (index == 3'd7)
            state <= DATA;
        end

        DATA: begin
          if (out_space) begin
            row <= row + 6'd1;
            remaining <= remaining - 6'd1;
            if (remaining == 6'd1)
              state <= FINISH;
          end
        end

        FINISH: begin
          // The engine may reuse its buffer once the last word has left it.
          if (!read_valid && return_valid == 2'b00) begin
            drain_done[engine] <= 1'b1;
            engine <= engine_next;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ ROW
  always_ff @(posedge clk) begin
    if (state == FLAGS)
      drain_row <= {{4{index[2]}}, index[1:0]};
    else if (issue)
      drain_row <= row;
  end

  // RETURN PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      return_valid <= 2'b00;
      word_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      return_valid <= {return_valid[0], read_valid};
      word_valid <= return_valid[1];
    end
    read_flag <= state == FLAGS;
    return_flag <= {return_flag[0], read_flag};
    word_flag <= return_flag[1];
    word <= target_word;
  end

  // FLAG WORDS
  always_ff @(posedge clk) begin
    if (word_valid && word_flag)
      flags <= {word, flags[223:28]};
    else if (word_valid)
      flags <= {4'd0, flags[223:4]};
  end

  // OUTPUT AND BYPASS
  assign bypass_take = !mode && !stop && in_valid && out_space;
  assign in_ready = bypass_take;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= bypass_take || (word_valid && !word_flag);
    if (bypass_take)
      out_data <= {in_data[27:24], {2{in_data[23]}}, in_data[23:12], {2{in_data[11]}}, in_data[11:0]};
    else
      out_data <= {flags[3:0], word};
  end

  assign busy = (state != IDLE) || read_valid || (|return_valid) || word_valid || out_valid;
  assign clock_enable = busy || (|drain_re) || (|drain_done) || (mode && target_ready) || (!mode && in_valid);

endmodule
