// Window assembly for the engines, with overlap, round robin and flush padding.
module dpd_loader #(
  parameter int ENGINES = 4,
  localparam int INDEX_BITS = $clog2(ENGINES)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               mode,          // predistortion on
  input  logic               stop,          // take no new symbol
  input  logic               flush,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [31:0]        in_data,
  input  logic [ENGINES-1:0] load_free,
  output logic [ENGINES-1:0] load_we,
  output logic [5:0]         load_row,
  output logic [27:0]        load_word,
  output logic [ENGINES-1:0] load_done,
  output logic [ENGINES-1:0] load_drop,     // guard-only window dropped
  output logic [5:0]         load_count,
  output logic               busy,
  output logic               flushing,
  output logic               clock_enable
);

  typedef enum logic [2:0] {
    IDLE,      // no window open, the next one starts a fresh stream
    GUARD,     // leading zero guards of a fresh stream
    REPLAY,    // rows 0 to 7 from the overlap held back
    FILL,      // symbols from the FIFO, or zeros while flushing
    WAIT       // overlap held, next engine not yet free
  } state_t;

  state_t      state;
  logic [INDEX_BITS-1:0] engine;
  logic [5:0]  row;
  logic [5:0]  count;
  logic [27:0] overlap_word [8];
  logic [7:0]  overlap_real;

  logic        target_free;
  logic        centre;
  logic        abandon;
  logic        take;
  logic        pad;
  logic        row_real;
  logic [27:0] row_word;
  logic [5:0]  count_next;
  logic [INDEX_BITS-1:0] engine_next;

  // ROW SOURCE
  assign target_free = load_free[engine];
  assign centre = (row >= 6'd4) && (row <= 6'd59);

  // A fresh window that has not yet taken its first symbol is dropped, so a
  // window with no real centre symbol never reaches an engine. load_drop
  // tells the engine that took its guard rows, which else stays busy.
  assign abandon = (state == FILL) && (row == 6'd4) && (flushing || stop);

  assign take = (state == FILL) && !abandon && !flushing && !flush && !stop && in_valid;
  assign pad = (state == FILL) && !abandon && flushing;
  assign in_ready = take;

  always_comb begin
    row_real = 1'b0;
    row_word = 28'd0;
    if (state == REPLAY) begin
      row_real = overlap_real[0];
      row_word = overlap_word[0];
    end else if (take) begin
      row_real = 1'b1;
      row_word = in_data[27:0];
    end
  end

  assign count_next = count + {5'd0, row_real && centre};
  assign engine_next = (engine == INDEX_BITS'(ENGINES - 1)) ? '0 : engine + 1'b1;

  // WINDOW CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      engine <= '0;
      row <= 6'd0;
      count <= 6'd0;
      flushing <= 1'b0;
      load_we <= '0;
      load_done <= '0;
      load_drop <= '0;
    end else begin
      load_we <= '0;
      load_done <= '0;
      load_drop <= '0;
      if (flush && state != IDLE)
        flushing <= 1'b1;

      case (state)
        IDLE: begin
          if (mode && !stop && !flush && in_valid && target_free) begin
            state <= GUARD;
            row <= 6'd0;
            count <= 6'd0;
          end
        end

        GUARD: begin
          load_we[engine] <= 1'b1;
          row <= row + 6'd1;
          if (row == 6'd3)
            state <= FILL;
        end

        REPLAY: begin
          load_we[engine] <= 1'b1;
          row <= row + 6'd1;
          count <= count_next;
          if (row == 6'd7)
            state <= FILL;
        end

        FILL: begin
          if (abandon) begin
            state <= IDLE;
            flushing <= 1'b0;
            load_drop[engine] <= 1'b1;
          end else if (take || pad) begin
            load_we[engine] <= 1'b1;
            row <= row + 6'd1;
            count <= count_next;
            if (row == 6'd63) begin
              load_done[engine] <= 1'b1;
              engine <= engine_next;
              // Rows 60 to 63 hold the next window's first centre symbols.
              if (flushing && !overlap_real[5]) begin
                state <= IDLE;
                flushing <= 1'b0;
              end else begin
                state <= WAIT;
              end
            end
          end
        end

        WAIT: begin
          if (target_free) begin
            state <= REPLAY;
            row <= 6'd0;
            count <= 6'd0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ROW OUTPUT
  always_ff @(posedge clk) begin
    if (state == GUARD || state == REPLAY || take || pad) begin
      load_row <= row;
      load_word <= row_word;
    end
    if ((take || pad) && row == 6'd63)
      load_count <= count_next;
  end

  // OVERLAP
  // Rows 56 to 63 shift in as they are written and shift out as rows 0 to 7
  // of the next window.
  always_ff @(posedge clk) begin
    if (state == REPLAY || ((take || pad) && row >= 6'd56)) begin
      for (int i = 0; i < 7; i++) begin
        overlap_word[i] <= overlap_word[i + 1];
        overlap_real[i] <= overlap_real[i + 1];
      end
      overlap_word[7] <= row_word;
      overlap_real[7] <= row_real;
    end
  end

  assign busy = (state != IDLE) || flushing;
  assign clock_enable = busy || (|load_we) || (|load_done) || (|load_drop) || flush || (mode && in_valid);

endmodule
