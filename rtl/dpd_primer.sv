// Primer of new window rows: samples, amplifier outputs and errors from the wanted symbols.
module dpd_primer (
  input  logic         clk,
  input  logic         rst,
  input  logic [191:0] taps_h,
  input  logic [191:0] taps_c,
  input  logic         job_start,
  input  logic         job_lane,
  input  logic [5:0]   job_first,
  input  logic [5:0]   job_last,
  output logic         job_busy,
  output logic         sym_re,
  output logic         sym_lane,
  output logic [5:0]   sym_row,
  input  logic         sym_gnt,
  input  logic [27:0]  sym_word,
  output logic         tbl_re,
  output logic [6:0]   tbl_entry,
  input  logic         tbl_gnt,
  input  logic [63:0]  tbl_word,
  output logic         st_we,
  output logic [6:0]   st_row,
  output logic [63:0]  st_u,
  output logic [63:0]  st_v,
  output logic [39:0]  st_e,
  input  logic         st_gnt,
  output logic         gain_valid,
  output logic         gain_lane,
  output logic [6:0]   gain_sample,
  output logic [31:0]  gain_word
);

  localparam int OUT_DEPTH = 4;
  localparam int ROW_DEPTH = 4;

  typedef struct packed {
    logic        urgent;
    logic [5:0]  row;
    logic [27:0] old;          // word of symbol r - 4
    logic [31:0] u0;
    logic [31:0] u1;
    logic [16:0] segment0;     // segment [16:10] and fraction of u0
    logic [16:0] segment1;
  } row_t;

  // TAPS
  logic signed [11:0] h_i [8];
  logic signed [11:0] h_q [8];
  logic signed [11:0] c_i [8];
  logic signed [11:0] c_q [8];

  for (genvar t = 0; t < 8; t++) begin : g_taps
    assign h_i[t] = taps_h[24*t +: 12];
    assign h_q[t] = taps_h[24*t+12 +: 12];
    assign c_i[t] = taps_c[24*t +: 12];
    assign c_q[t] = taps_c[24*t+12 +: 12];
  end

  function automatic logic [15:0] sat16(logic signed [35:0] a);
    if (a > 36'sd32767) return 16'h7FFF;
    if (a < -36'sd32768) return 16'h8000;
    return a[15:0];
  endfunction

  function automatic logic [17:0] sat18(logic signed [35:0] a);
    if (a > 36'sd131071) return 18'h1FFFF;
    if (a < -36'sd131072) return 18'h20000;
    return a[17:0];
  endfunction

  function automatic logic [16:0] segment(logic signed [31:0] square_i, logic signed [31:0] square_q);
    logic [32:0] p;
    p = 33'(unsigned'(square_i)) + 33'(unsigned'(square_q));
    if (p >= 33'h1000_0000) return 17'h1FFFF;
    return p[27:11];
  endfunction

  logic sym_take;
  logic tbl_take;
  logic st_take;

  assign sym_take = sym_re && sym_gnt;
  assign tbl_take = tbl_re && tbl_gnt;
  assign st_take = st_we && st_gnt;

  // JOB QUEUES
  // Entry 0 of a lane is the job being read, entry 1 the job after it. The
  // flags are packed per lane: readings of an unpacked [2][2] of single bits
  // number the entries in opposite orders, so a check that pairs registers
  // by name swaps them.
  logic [1:0] job_valid [2];
  logic [1:0] job_urgent [2];
  logic [5:0] job_to [2][2];
  logic [5:0] queued_first [2];
  logic [5:0] next_row [2];
  logic       sym_urgent;

  for (genvar l = 0; l < 2; l++) begin : g_jobs
    logic push;
    logic pop;
    logic step;

    assign push = job_start && job_lane == 1'(l);
    assign step = sym_take && sym_lane == 1'(l);
    assign pop = step && sym_row == job_to[l][0];

    always_ff @(posedge clk) begin
      if (rst) begin
        job_valid[l][0] <= 1'b0;
        job_valid[l][1] <= 1'b0;
      end
      else begin
        if (step) begin
          next_row[l] <= next_row[l] + 6'd1;
        end
        if (pop) begin
          job_valid[l][0] <= job_valid[l][1];
          job_urgent[l][0] <= job_urgent[l][1];
          job_to[l][0] <= job_to[l][1];
          next_row[l] <= queued_first[l];
          job_valid[l][1] <= 1'b0;
        end
        if (push && (pop ? !job_valid[l][1] : !job_valid[l][0])) begin
          job_valid[l][0] <= 1'b1;
          job_urgent[l][0] <= job_first == job_last;
          job_to[l][0] <= job_last;
          next_row[l] <= job_first;
        end
        else if (push) begin
          job_valid[l][1] <= 1'b1;
          job_urgent[l][1] <= job_first == job_last;
          queued_first[l] <= job_first;
          job_to[l][1] <= job_last;
        end
      end
    end

    // Two outstanding jobs a lane are the most the engine issues, and a
    // third would overwrite the second.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(push && !pop && job_valid[l][1])) else $error("dpd_primer: third outstanding job of lane %0d", l);
      end
    end
  end

  // ROW ACCOUNTING
  logic [2:0] credit [2];            // rows between symbol read and table queue exit
  logic [1:0] urgent_rows [2];       // rows of single-row jobs before their table read
  logic [3:0] in_flight;
  logic       even_take;
  logic       odd_take;
  logic       table_lane;
  logic       table_odd;
  row_t       table_head;

  assign even_take = tbl_take && !table_odd;
  assign odd_take = tbl_take && table_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit[0] <= '0;
      credit[1] <= '0;
      urgent_rows[0] <= '0;
      urgent_rows[1] <= '0;
      in_flight <= '0;
    end
    else begin
      for (int l = 0; l < 2; l++) begin
        credit[l] <= credit[l] + 3'(sym_take && sym_lane == 1'(l)) - 3'(odd_take && table_lane == 1'(l));
        urgent_rows[l] <= urgent_rows[l] + 2'(job_start && job_lane == 1'(l) && job_first == job_last)
                          - 2'(even_take && table_lane == 1'(l) && table_head.urgent);
      end
      in_flight <= in_flight + 4'(sym_take) - 4'(st_take);
    end
  end

  assign job_busy = job_valid[0][0] || job_valid[1][0] || in_flight != 4'd0;

  // SYMBOL READ
  // A lane with a single-row job goes first. The interpolator takes one
  // row every 4 cycles, so a read is requested at the earliest 4 cycles
  // after the previous grant.
  logic       fetch_ok [2];
  logic       fetch_lane;
  logic       fetch_last;
  logic [1:0] fetch_wait;
  logic       fetch_start;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      fetch_ok[l] = job_valid[l][0] && credit[l] < 3'(ROW_DEPTH);
    end
    fetch_lane = !fetch_last;
    if (fetch_ok[0] != fetch_ok[1]) begin
      fetch_lane = fetch_ok[1];
    end
    else if (job_urgent[0][0] != job_urgent[1][0]) begin
      fetch_lane = job_urgent[1][0];
    end
  end

  assign fetch_start = !sym_re && fetch_wait <= 2'd1 && (fetch_ok[0] || fetch_ok[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_re <= 1'b0;
      fetch_wait <= '0;
      fetch_last <= 1'b0;
    end
    else begin
      if (fetch_wait != 2'd0) begin
        fetch_wait <= fetch_wait - 2'd1;
      end
      if (sym_take) begin
        sym_re <= 1'b0;
        fetch_wait <= 2'd3;
        fetch_last <= sym_lane;
      end
      if (fetch_start) begin
        sym_re <= 1'b1;
        sym_lane <= fetch_lane;
        sym_row <= next_row[fetch_lane];
        sym_urgent <= job_urgent[fetch_lane][0];
      end
    end
  end

  // INTERPOLATOR
  // Taps 6 and 7 enter at the symbol grant, so the new symbol meets taps 0
  // and 1 as its word arrives two cycles later.
  logic [9:1]  symbol_phase;         // k cycles after a symbol grant
  logic [27:0] history [2][4];       // words of rows r-1 .. r-4
  logic        read_lane;
  logic [5:0]  read_row;
  logic        read_urgent;
  logic [23:0] read_x1;
  logic [27:0] read_old;
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_phase <= '0;
    end
    else begin
      symbol_phase <= {symbol_phase[8:1], sym_take};
    end
  end

  always_ff @(posedge clk) begin
    if (sym_take) begin
      read_lane <= sym_lane;
      read_row <= sym_row;
      read_urgent <= sym_urgent;
      read_x1 <= (sym_row >= 6'd1) ? history[sym_lane][0][23:0] : '0;
      read_old <= (sym_row >= 6'd4) ? history[sym_lane][3] : '0;
    end
    if (symbol_phase[2]) begin
      history[read_lane][0] <= sym_word;
      history[read_lane][1] <= history[read_lane][0];
      history[read_lane][2] <= history[read_lane][1];
      history[read_lane][3] <= history[read_lane][2];
    end
  end

  // The operands of a cycle are loaded in the cycle before. Symbol r - 3
  // waits with the read request, which is raised after the history has
  // taken the previous word, so it meets taps 6 and 7 at the grant.
  logic [23:0]        symbol_operand;
  logic signed [11:0] tap_operand_i [2];
  logic signed [11:0] tap_operand_q [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (sym_take) begin
        tap_operand_i[s] <= h_i[4 + s];
        tap_operand_q[s] <= h_q[4 + s];
      end
      else if (symbol_phase[1]) begin
        tap_operand_i[s] <= h_i[2 + s];
        tap_operand_q[s] <= h_q[2 + s];
      end
      else if (symbol_phase[2]) begin
        tap_operand_i[s] <= h_i[s];
        tap_operand_q[s] <= h_q[s];
      end
      else if (fetch_start) begin
        tap_operand_i[s] <= h_i[6 + s];
        tap_operand_q[s] <= h_q[6 + s];
      end
    end
    if (sym_take) begin
      symbol_operand <= (sym_row >= 6'd2) ? history[sym_lane][1][23:0] : '0;
    end
    else if (symbol_phase[1]) begin
      symbol_operand <= read_x1;
    end
    else if (symbol_phase[2]) begin
      symbol_operand <= sym_word[23:0];
    end
    else if (fetch_start) begin
      symbol_operand <= (next_row[fetch_lane] >= 6'd3) ? history[fetch_lane][2][23:0] : '0;
    end
  end

  logic signed [24:0] tap_product_i [2];
  logic signed [24:0] tap_product_q [2];
  logic signed [27:0] sample_sum_i [2];
  logic signed [27:0] sample_sum_q [2];
  logic [31:0]        u_new [2];
  logic               sum_lane;
  logic [5:0]         sum_row;
  logic               sum_urgent;
  logic [27:0]        sum_old;
  logic               power_lane;
  logic [5:0]         power_row;
  logic               power_urgent;
  logic [27:0]        power_old;

  logic [31:0]        u_next [2];

  for (genvar s = 0; s < 2; s++) begin : g_samples
    dpd_cmul #(.A_BITS(12), .B_BITS(12)) u_taps (
      .clk (clk),
      .a_i (tap_operand_i[s]),
      .a_q (tap_operand_q[s]),
      .b_i (symbol_operand[11:0]),
      .b_q (symbol_operand[23:12]),
      .p_i (tap_product_i[s]),
      .p_q (tap_product_q[s])
    );

    assign u_next[s][15:0] = sat16((36'(sample_sum_i[s]) + 36'(tap_product_i[s])) >>> 8);
    assign u_next[s][31:16] = sat16((36'(sample_sum_q[s]) + 36'(tap_product_q[s])) >>> 8);

    always_ff @(posedge clk) begin
      if (symbol_phase[2]) begin
        sample_sum_i[s] <= 28'sd128 + 28'(tap_product_i[s]);
        sample_sum_q[s] <= 28'sd128 + 28'(tap_product_q[s]);
      end
      if (symbol_phase[3] || symbol_phase[4]) begin
        sample_sum_i[s] <= sample_sum_i[s] + 28'(tap_product_i[s]);
        sample_sum_q[s] <= sample_sum_q[s] + 28'(tap_product_q[s]);
      end
      if (symbol_phase[5]) begin
        u_new[s] <= u_next[s];
      end
    end
  end

  // row context, handed on before the next row overwrites it
  always_ff @(posedge clk) begin
    if (symbol_phase[4]) begin
      sum_lane <= read_lane;
      sum_row <= read_row;
      sum_urgent <= read_urgent;
      sum_old <= read_old;
    end
    if (symbol_phase[8]) begin
      power_lane <= sum_lane;
      power_row <= sum_row;
      power_urgent <= sum_urgent;
      power_old <= sum_old;
    end
  end

  // POWER AND SEGMENT
  logic [31:0]        power_operand;
  logic signed [31:0] square_i;
  logic signed [31:0] square_q;
  logic [16:0]        segment0;

  // The squarers take sample 0 in cycle 6 and sample 1 in cycle 7 from a
  // register of their own.
  always_ff @(posedge clk) begin
    power_operand <= symbol_phase[5] ? u_next[0] : u_new[1];
  end

  dpd_mul #(.A_BITS(16), .B_BITS(16)) u_square_i (.clk(clk), .a(power_operand[15:0]), .b(power_operand[15:0]), .p(square_i));
  dpd_mul #(.A_BITS(16), .B_BITS(16)) u_square_q (.clk(clk), .a(power_operand[31:16]), .b(power_operand[31:16]), .p(square_q));

  always_ff @(posedge clk) begin
    if (symbol_phase[8]) begin
      segment0 <= segment(square_i, square_q);
    end
  end

  // TABLE QUEUES
  row_t       queue [2][ROW_DEPTH];
  logic [1:0] queue_head [2];
  logic [1:0] queue_tail [2];
  logic [2:0] queue_count [2];
  row_t       queue_first [2];
  row_t       queue_entry;

  always_comb begin
    queue_entry.urgent = power_urgent;
    queue_entry.row = power_row;
    queue_entry.old = power_old;
    queue_entry.u0 = u_new[0];
    queue_entry.u1 = u_new[1];
    queue_entry.segment0 = segment0;
    queue_entry.segment1 = segment(square_i, square_q);
  end

  for (genvar l = 0; l < 2; l++) begin : g_queue
    logic push;
    logic pop;

    assign push = symbol_phase[9] && power_lane == 1'(l);
    assign pop = odd_take && table_lane == 1'(l);
    assign queue_first[l] = queue[l][queue_head[l]];

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_head[l] <= '0;
        queue_tail[l] <= '0;
        queue_count[l] <= '0;
      end
      else begin
        if (pop) begin
          queue_head[l] <= (queue_head[l] == 2'(ROW_DEPTH - 1)) ? 2'd0 : queue_head[l] + 2'd1;
        end
        if (push) begin
          queue_tail[l] <= (queue_tail[l] == 2'(ROW_DEPTH - 1)) ? 2'd0 : queue_tail[l] + 2'd1;
        end
        queue_count[l] <= queue_count[l] + 3'(push) - 3'(pop);
      end
      if (push) begin
        queue[l][queue_tail[l]] <= queue_entry;
      end
    end
  end

  // TABLE READ
  // A row reads its even sample, then its odd one. Even reads are at least
  // 4 cycles apart for the error stage. A lane without a single-row job
  // waits while the other lane has one, so that row meets its slot.
  logic        table_ok [2];
  logic        table_pick;
  logic        table_last;
  logic [1:0]  table_wait;
  logic [1:0]  table_slot;
  logic [2:0]  out_count;
  logic [1:0]  out_wr;
  logic [6:0]  out_row [OUT_DEPTH];
  logic [63:0] out_u [OUT_DEPTH];

  assign table_head = queue_first[table_lane];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      table_ok[l] = queue_count[l] != 3'd0 && (queue_first[l].urgent || urgent_rows[l] != 2'd0 || urgent_rows[1-l] == 2'd0);
    end
    table_pick = !table_last;
    if (table_ok[0] != table_ok[1]) begin
      table_pick = table_ok[1];
    end
    else if (queue_first[0].urgent != queue_first[1].urgent) begin
      table_pick = queue_first[1].urgent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_re <= 1'b0;
      table_wait <= '0;
      table_last <= 1'b0;
    end
    else begin
      if (table_wait != 2'd0) begin
        table_wait <= table_wait - 2'd1;
      end
      if (even_take) begin
        table_wait <= 2'd3;
        table_odd <= 1'b1;
        table_slot <= out_wr;
        tbl_entry <= table_head.segment1[16:10];
      end
      else if (odd_take) begin
        tbl_re <= 1'b0;
      end
      else if (!tbl_re && table_wait <= 2'd1 && (table_ok[0] || table_ok[1]) && out_count < 3'(OUT_DEPTH)) begin
        tbl_re <= 1'b1;
        table_odd <= 1'b0;
        table_lane <= table_pick;
        table_last <= table_pick;
        tbl_entry <= queue_first[table_pick].segment0[16:10];
      end
    end
  end

  // GAIN AND AMPLIFIER
  typedef struct packed {
    logic        lane;
    logic [5:0]  row;
    logic        odd;
    logic [1:0]  slot;
    logic [9:0]  fraction;
  } sample_t;

  logic [7:1]  table_phase;          // k cycles after a table grant
  sample_t     stage [7:1];
  logic [31:0] table_gain [4:3];
  logic [31:0] gain_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_phase <= '0;
    end
    else begin
      table_phase <= {table_phase[6:1], tbl_take};
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_take) begin
      stage[1].lane <= table_lane;
      stage[1].row <= table_head.row;
      stage[1].odd <= table_odd;
      stage[1].slot <= table_odd ? table_slot : out_wr;
      stage[1].fraction <= table_odd ? table_head.segment1[9:0] : table_head.segment0[9:0];
    end
    for (int k = 2; k <= 7; k++) begin
      stage[k] <= stage[k-1];
    end
    table_gain[3] <= tbl_word[31:0];
    table_gain[4] <= table_gain[3];
  end

  logic signed [26:0] slope_i;
  logic signed [26:0] slope_q;

  dpd_mul #(.A_BITS(16), .B_BITS(11)) u_slope_i (.clk(clk), .a(tbl_word[47:32]), .b({1'b0, stage[2].fraction}), .p(slope_i));
  dpd_mul #(.A_BITS(16), .B_BITS(11)) u_slope_q (.clk(clk), .a(tbl_word[63:48]), .b({1'b0, stage[2].fraction}), .p(slope_q));

  always_ff @(posedge clk) begin
    gain_new[15:0] <= sat16(((36'(signed'(table_gain[4][15:0])) <<< 10) + 36'sd512 + 36'(slope_i)) >>> 10);
    gain_new[31:16] <= sat16(((36'(signed'(table_gain[4][31:16])) <<< 10) + 36'sd512 + 36'(slope_q)) >>> 10);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
    end
    else begin
      gain_valid <= table_phase[5];
    end
    gain_lane <= stage[5].lane;
    gain_sample <= {stage[5].row, stage[5].odd};
    gain_word <= gain_new;
  end

  logic signed [32:0] amplified_i;
  logic signed [32:0] amplified_q;
  logic [31:0]        v_new;
  logic [31:0]        u_held;

  // u waits in the state write queue, where it was placed at the even read.
  // It is taken out a cycle ahead of the product.
  always_ff @(posedge clk) begin
    u_held <= stage[4].odd ? out_u[stage[4].slot][63:32] : out_u[stage[4].slot][31:0];
  end

  dpd_cmul #(.A_BITS(16), .B_BITS(16)) u_amplifier (
    .clk (clk),
    .a_i (gain_new[15:0]),
    .a_q (gain_new[31:16]),
    .b_i (u_held[15:0]),
    .b_q (u_held[31:16]),
    .p_i (amplified_i),
    .p_q (amplified_q)
  );

  assign v_new[15:0] = sat16((36'(amplified_i) + 36'sd8192) >>> 14);
  assign v_new[31:16] = sat16((36'(amplified_q) + 36'sd8192) >>> 14);

  logic [31:0] v_history [2][8];     // last outputs of a lane, entry n mod 8

  always_ff @(posedge clk) begin
    if (table_phase[7]) begin
      v_history[stage[7].lane][{stage[7].row[1:0], stage[7].odd}] <= v_new;
    end
  end

  // ERROR
  // Taps 7 and 6 enter first, so only taps 1 and 0 wait for the new even
  // sample.
  logic [11:1] error_phase;          // k cycles after an even table grant
  logic        grant_lane;
  logic [5:0]  grant_row;
  logic [1:0]  grant_slot;
  logic [24:0] grant_offset_i;       // 512 - (s << 12) of symbol r - 4
  logic [24:0] grant_offset_q;
  logic        feed_lane;
  logic [5:0]  feed_row;
  logic [1:0]  feed_slot;
  logic [24:0] feed_offset_i;
  logic [24:0] feed_offset_q;
  logic [1:0]  finish_slot;
  logic        finish_masked;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_phase <= '0;
    end
    else begin
      error_phase <= {error_phase[10:1], even_take};
    end
  end

  always_ff @(posedge clk) begin
    if (even_take) begin
      grant_lane <= table_lane;
      grant_row <= table_head.row;
      grant_slot <= out_wr;
      grant_offset_i <= {13'(-13'(signed'(table_head.old[11:0]))), 12'h200};
      grant_offset_q <= {13'(-13'(signed'(table_head.old[23:12]))), 12'h200};
    end
    if (error_phase[4]) begin
      feed_lane <= grant_lane;
      feed_row <= grant_row;
      feed_slot <= grant_slot;
      feed_offset_i <= grant_offset_i;
      feed_offset_q <= grant_offset_q;
    end
    if (error_phase[8]) begin
      finish_slot <= feed_slot;
      finish_masked <= feed_row < 6'd7;
    end
  end

  // The operands of step k (taps 7 - 2k and 6 - 2k) are loaded in cycle
  // 4 + k. Sample 2r is written to the history only at the end of cycle 7,
  // so step 3 takes it from the amplifier.
  logic               load_lane;
  logic [5:0]         load_row;
  logic [1:0]         load_step;
  logic [2:0]         odd_tap;
  logic [2:0]         even_tap;
  logic signed [11:0] error_c_i [2];
  logic signed [11:0] error_c_q [2];
  logic [31:0]        error_v [2];

  always_comb begin
    load_lane = feed_lane;
    load_row = feed_row;
    load_step = 2'd0;
    if (error_phase[4]) begin
      load_lane = grant_lane;
      load_row = grant_row;
    end
    if (error_phase[5]) begin
      load_step = 2'd1;
    end
    if (error_phase[6]) begin
      load_step = 2'd2;
    end
    if (error_phase[7]) begin
      load_step = 2'd3;
    end
    odd_tap = 3'd7 - {load_step, 1'b0};
    even_tap = 3'd6 - {load_step, 1'b0};
  end

  always_ff @(posedge clk) begin
    error_c_i[1] <= c_i[odd_tap];
    error_c_q[1] <= c_q[odd_tap];
    error_c_i[0] <= c_i[even_tap];
    error_c_q[0] <= c_q[even_tap];
    error_v[1] <= v_history[load_lane][{load_row[1:0], 1'b0} - odd_tap];
    error_v[0] <= error_phase[7] ? v_new : v_history[load_lane][{load_row[1:0], 1'b0} - even_tap];
  end

  logic signed [27:0] error_ii [2];
  logic signed [27:0] error_qq [2];
  logic signed [27:0] error_iq [2];
  logic signed [27:0] error_qi [2];

  for (genvar k = 0; k < 2; k++) begin : g_error
    dpd_mul #(.A_BITS(12), .B_BITS(16)) u_ii (.clk(clk), .a(error_c_i[k]), .b(error_v[k][15:0]), .p(error_ii[k]));
    dpd_mul #(.A_BITS(12), .B_BITS(16)) u_qq (.clk(clk), .a(error_c_q[k]), .b(error_v[k][31:16]), .p(error_qq[k]));
    dpd_mul #(.A_BITS(12), .B_BITS(16)) u_iq (.clk(clk), .a(error_c_i[k]), .b(error_v[k][31:16]), .p(error_iq[k]));
    dpd_mul #(.A_BITS(12), .B_BITS(16)) u_qi (.clk(clk), .a(error_c_q[k]), .b(error_v[k][15:0]), .p(error_qi[k]));
  end

  // The complex products are finished in registers of their own, and the
  // two taps are added in the error sum.
  logic signed [28:0] error_product_i [2];
  logic signed [28:0] error_product_q [2];
  logic signed [33:0] error_sum_i;
  logic signed [33:0] error_sum_q;
  logic [35:0]        e_new;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      error_product_i[k] <= 29'(error_ii[k]) - 29'(error_qq[k]);
      error_product_q[k] <= 29'(error_iq[k]) + 29'(error_qi[k]);
    end
    if (error_phase[8]) begin
      error_sum_i <= 34'(signed'(feed_offset_i)) + 34'(error_product_i[0]) + 34'(error_product_i[1]);
      error_sum_q <= 34'(signed'(feed_offset_q)) + 34'(error_product_q[0]) + 34'(error_product_q[1]);
    end
    if (error_phase[9] || error_phase[10]) begin
      error_sum_i <= error_sum_i + 34'(error_product_i[0]) + 34'(error_product_i[1]);
      error_sum_q <= error_sum_q + 34'(error_product_q[0]) + 34'(error_product_q[1]);
    end
  end

  assign e_new[17:0] = finish_masked ? 18'd0 : sat18((36'(error_sum_i) + 36'(error_product_i[0]) + 36'(error_product_i[1])) >>> 10);
  assign e_new[35:18] = finish_masked ? 18'd0 : sat18((36'(error_sum_q) + 36'(error_product_q[0]) + 36'(error_product_q[1])) >>> 10);

  // STATE WRITE QUEUE
  // A slot is taken at the even table grant, and rows finish in that order.
  logic [63:0] out_v [OUT_DEPTH];
  logic [3:0]  out_flags [OUT_DEPTH];
  logic [35:0] out_error [OUT_DEPTH];
  logic        out_odd_done [OUT_DEPTH];
  logic        out_e_done [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] out_pick;    // head of the queue, one-hot

  always_ff @(posedge clk) begin
    if (rst) begin
      out_wr <= '0;
      out_pick <= OUT_DEPTH'(1);
      out_count <= '0;
    end
    else begin
      out_wr <= out_wr + 2'(even_take);
      if (st_take) begin
        out_pick <= {out_pick[OUT_DEPTH-2:0], out_pick[OUT_DEPTH-1]};
      end
      out_count <= out_count + 3'(even_take) - 3'(st_take);
    end
    if (even_take) begin
      out_row[out_wr] <= {table_lane, table_head.row};
      out_u[out_wr] <= {table_head.u1, table_head.u0};
      out_flags[out_wr] <= table_head.old[27:24];
      out_odd_done[out_wr] <= 1'b0;
      out_e_done[out_wr] <= 1'b0;
    end
    if (table_phase[7]) begin
      if (stage[7].odd) begin
        out_v[stage[7].slot][63:32] <= v_new;
        out_odd_done[stage[7].slot] <= 1'b1;
      end
      else begin
        out_v[stage[7].slot][31:0] <= v_new;
      end
    end
    if (error_phase[11]) begin
      out_error[finish_slot] <= e_new;
      out_e_done[finish_slot] <= 1'b1;
    end
  end

  // The head is picked by a one-hot pointer to keep the wide output
  // multiplexers shallow.
  always_comb begin
    st_we = 1'b0;
    st_row = '0;
    st_u = '0;
    st_v = '0;
    st_e = '0;
    for (int k = 0; k < OUT_DEPTH; k++) begin
      if (out_pick[k]) begin
        st_we = st_we | (out_count != 3'd0 && out_odd_done[k] && out_e_done[k]);
        st_row = st_row | out_row[k];
        st_u = st_u | out_u[k];
        st_v = st_v | out_v[k];
        st_e = st_e | {out_flags[k], out_error[k]};
      end
    end
  end

endmodule
