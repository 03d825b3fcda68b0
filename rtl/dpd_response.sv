// Response of eight outputs to a symbol step, with its normal value and reciprocal.
module dpd_response (
  input  logic               clk,
  input  logic               rst,
  input  logic [191:0]       taps_h,
  input  logic [191:0]       taps_c,
  input  logic               start,
  input  logic               tag_in,
  input  logic [7:0][31:0]   gains,
  input  logic [7:0]         out_mask,
  output logic               done,
  output logic               tag_out,
  output logic [7:0][31:0]   resp,
  output logic               solvable,
  output logic [16:0]        recip,
  output logic [5:0]         shift
);

  // The engine reads the latched response at slot cycle 20 of the lane's
  // next slot, so the latency must not grow beyond 23.
  localparam int RESPONSE_LATENCY = 23;

  // JOB TIMING

  // phase[k] is high k cycles after a start. Starts are at least 8 cycles
  // apart, so a register below is written once a job and read within 8
  // cycles of that write.
  logic [RESPONSE_LATENCY:0] phase;

  assign phase[0] = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase[RESPONSE_LATENCY:1] <= '0;
    end else begin
      phase[RESPONSE_LATENCY:1] <= phase[RESPONSE_LATENCY-1:0];
    end
  end

  assign done = phase[RESPONSE_LATENCY];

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

  // JOB REGISTERS

  logic [7:0] mask_early;     // cycles 1 to 8 of a job
  logic [7:0] mask_late;      // cycles 9 to 16
  logic       tag_early;
  logic       tag_middle;
  logic       tag_late;

  always_ff @(posedge clk) begin
    if (start) begin
      mask_early <= out_mask;
      tag_early <= tag_in;
    end
    if (phase[8]) begin
      mask_late <= mask_early;
      tag_middle <= tag_early;
    end
    if (phase[16]) begin
      tag_late <= tag_middle;
    end
  end

  // INTERPOLATOR RESPONSE w

  // Tap t of the job enters the multiplier in cycle t. Tap 0 comes straight
  // from the ports, the others from registers loaded a cycle ahead.
  logic [7:1][31:0]   gain_queue;
  logic signed [11:0] tap_next_i;
  logic signed [11:0] tap_next_q;
  logic signed [11:0] tap_held_i;
  logic signed [11:0] tap_held_q;

  // At most one of phase[6:0] is high, so an AND-OR selection will do.
  always_comb begin
    tap_next_i = '0;
    tap_next_q = '0;
    for (int t = 0; t < 7; t++) begin
      tap_next_i = tap_next_i | (phase[t] ? h_i[t+1] : 12'sd0);
      tap_next_q = tap_next_q | (phase[t] ? h_q[t+1] : 12'sd0);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gain_queue <= gains[7:1];
    end else begin
      gain_queue[6:1] <= gain_queue[7:2];
    end
    tap_held_i <= tap_next_i;
    tap_held_q <= tap_next_q;
  end

  // The ports are selected outside cycles 1 to 7, so that the select comes
  // from a register and not from start.
  logic               from_queue;
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic signed [11:0] tap_h_i;
  logic signed [11:0] tap_h_q;

  always_ff @(posedge clk) begin
    from_queue <= |phase[6:0];
  end

  assign gain_i = from_queue ? gain_queue[1][15:0] : gains[0][15:0];
  assign gain_q = from_queue ? gain_queue[1][31:16] : gains[0][31:16];
  assign tap_h_i = from_queue ? tap_held_i : h_i[0];
  assign tap_h_q = from_queue ? tap_held_q : h_q[0];

  logic signed [27:0] w_ii;
  logic signed [27:0] w_qq;
  logic signed [27:0] w_iq;
  logic signed [27:0] w_qi;

  dpd_mul #(.A_BITS(16), .B_BITS(12)) u_w_ii (.clk(clk), .a(gain_i), .b(tap_h_i), .p(w_ii));
  dpd_mul #(.A_BITS(16), .B_BITS(12)) u_w_qq (.clk(clk), .a(gain_q), .b(tap_h_q), .p(w_qq));
  dpd_mul #(.A_BITS(16), .B_BITS(12)) u_w_iq (.clk(clk), .a(gain_i), .b(tap_h_q), .p(w_iq));
  dpd_mul #(.A_BITS(16), .B_BITS(12)) u_w_qi (.clk(clk), .a(gain_q), .b(tap_h_i), .p(w_qi));

  // The rounded product is 16 bits wide, so sat16 never acts.
  logic signed [29:0] w_round_i;
  logic signed [29:0] w_round_q;
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;

  assign w_round_i = 30'(w_ii) - 30'(w_qq) + 30'sd8192;
  assign w_round_q = 30'(w_iq) + 30'(w_qi) + 30'sd8192;

  always_ff @(posedge clk) begin
    w_i <= w_round_i[29:14];
    w_q <= w_round_q[29:14];
  end

  // DECIMATOR PRODUCTS

  // Tap t of w is multiplied in cycle t + 3 by four decimator taps at once.
  // Multiplier k takes c[2k] for even t and c[2k + 1] for odd t, and
  // serves output m = ceil(t / 2) + k. Its taps are chosen a cycle ahead.
  logic odd_next;

  assign odd_next = phase[3] | phase[5] | phase[7] | phase[9];

  logic signed [27:0] product_ii [4];
  logic signed [27:0] product_qq [4];
  logic signed [27:0] product_iq [4];
  logic signed [27:0] product_qi [4];

  for (genvar k = 0; k < 4; k++) begin : g_product
    logic signed [11:0] tap_c_i;
    logic signed [11:0] tap_c_q;

    always_ff @(posedge clk) begin
      tap_c_i <= odd_next ? c_i[2*k+1] : c_i[2*k];
      tap_c_q <= odd_next ? c_q[2*k+1] : c_q[2*k];
    end

    dpd_mul #(.A_BITS(16), .B_BITS(12)) u_ii (.clk(clk), .a(w_i), .b(tap_c_i), .p(product_ii[k]));
    dpd_mul #(.A_BITS(16), .B_BITS(12)) u_qq (.clk(clk), .a(w_q), .b(tap_c_q), .p(product_qq[k]));
    dpd_mul #(.A_BITS(16), .B_BITS(12)) u_iq (.clk(clk), .a(w_i), .b(tap_c_q), .p(product_iq[k]));
    dpd_mul #(.A_BITS(16), .B_BITS(12)) u_qi (.clk(clk), .a(w_q), .b(tap_c_i), .p(product_qi[k]));
  end

  // OUTPUT ACCUMULATORS

  // Accumulator k holds output ceil(t / 2) + k. Every odd t moves the sums
  // down by one, so accumulator 0 finishes R0 to R3 with taps 0, 2, 4 and 6,
  // and accumulators 0 to 3 finish R4 to R7 with tap 7. A new output starts
  // at 512, which is the rounding of rnd(sum, 10).
  logic        accumulate;
  logic        move_down;
  logic [31:0] sum_i [4];
  logic [31:0] sum_q [4];
  logic [31:0] sum_next_i [4];
  logic [31:0] sum_next_q [4];

  assign accumulate = |phase[12:5];
  assign move_down = phase[6] | phase[8] | phase[10] | phase[12];

  for (genvar k = 0; k < 4; k++) begin : g_sum
    logic signed [31:0] base_i;
    logic signed [31:0] base_q;

    always_comb begin
      base_i = sum_i[k];
      base_q = sum_q[k];
      if (phase[5] || (move_down && k == 3)) begin
        base_i = 32'sd512;
        base_q = 32'sd512;
      end else if (move_down) begin
        base_i = sum_i[(k+1)%4];
        base_q = sum_q[(k+1)%4];
      end
    end

    assign sum_next_i[k] = base_i + 32'(product_ii[k]) - 32'(product_qq[k]);
    assign sum_next_q[k] = base_q + 32'(product_iq[k]) + 32'(product_qi[k]);

    always_ff @(posedge clk) begin
      if (accumulate) begin
        sum_i[k] <= sum_next_i[k];
        sum_q[k] <= sum_next_q[k];
      end
    end
  end

  // FINISHED OUTPUTS

  // An output is saturated and masked in the cycle of its last product.
  // finished[0] takes R0 to R3 in cycles 5, 7, 9 and 11, and all four take
  // R4 to R7 in cycle 12.
  logic [31:0] finished [4];
  logic        finish_early;
  logic        early_bit;

  assign finish_early = phase[5] | phase[7] | phase[9] | phase[11];

  always_comb begin
    early_bit = mask_late[3];
    if (phase[5]) early_bit = mask_early[0];
    if (phase[7]) early_bit = mask_early[1];
    if (phase[9]) early_bit = mask_late[2];
  end

  always_ff @(posedge clk) begin
    if (finish_early) begin
      finished[0] <= early_bit ? {saturate(sum_next_q[0]), saturate(sum_next_i[0])} : 32'd0;
    end
    if (phase[12]) begin
      for (int k = 0; k < 4; k++) begin
        finished[k] <= mask_late[k+4] ? {saturate(sum_next_q[k]), saturate(sum_next_i[k])} : 32'd0;
      end
    end
  end

  // R0 to R4 wait in a short queue, which the next job starts to refill
  // after cycle 14.
  logic [4:0][31:0] early;
  logic [7:0][31:0] held;

  always_ff @(posedge clk) begin
    if (phase[6] || phase[8] || phase[10] || phase[12] || phase[13]) begin
      early <= {finished[0], early[4:1]};
    end
    if (phase[14]) begin
      held <= {finished[3], finished[2], finished[1], early};
    end
  end

  // NORMAL VALUE N

  // Squarer 0 takes R0 to R3 as they finish and R4 in cycle 13. Squarers 1
  // to 3 take R5 to R7 in cycle 13.
  logic signed [31:0] square_i [4];
  logic signed [31:0] square_q [4];

  for (genvar k = 0; k < 4; k++) begin : g_square
    dpd_mul #(.A_BITS(16), .B_BITS(16)) u_square_i (
      .clk (clk),
      .a   (finished[k][15:0]),
      .b   (finished[k][15:0]),
      .p   (square_i[k])
    );

    dpd_mul #(.A_BITS(16), .B_BITS(16)) u_square_q (
      .clk (clk),
      .a   (finished[k][31:16]),
      .b   (finished[k][31:16]),
      .p   (square_q[k])
    );
  end

  logic [36:0] square_wide_i [4];
  logic [36:0] square_wide_q [4];

  for (genvar k = 0; k < 4; k++) begin : g_square_wide
    assign square_wide_i[k] = {5'd0, square_i[k]};
    assign square_wide_q[k] = {5'd0, square_q[k]};
  end

  logic [36:0] norm_early;
  logic [36:0] norm_part [3];
  logic [36:0] norm;

  always_ff @(posedge clk) begin
    if (phase[8]) begin
      norm_early <= square_wide_i[0] + square_wide_q[0];
    end
    if (phase[10] || phase[12] || phase[14]) begin
      norm_early <= norm_early + square_wide_i[0] + square_wide_q[0];
    end
    if (phase[15]) begin
      norm_part[0] <= norm_early + square_wide_i[0] + square_wide_q[0];
      norm_part[1] <= square_wide_i[1] + square_wide_q[1] + square_wide_i[2];
      norm_part[2] <= square_wide_q[2] + square_wide_i[3] + square_wide_q[3];
    end
    if (phase[16]) begin
      norm <= norm_part[0] + norm_part[1] + norm_part[2];
    end
  end

  // NORMALIZATION

  logic [5:0]  lead_next;
  logic [5:0]  lead;
  logic        above_floor;

  always_comb begin
    lead_next = '0;
    for (int b = 1; b < 37; b++) begin
      if (norm[b]) lead_next = 6'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (phase[17]) begin
      lead <= lead_next;
      above_floor <= |norm[36:12];
    end
  end

  // RECIPROCAL

  logic [15:0] seed_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_seed
    localparam longint unsigned DIVISOR = 64'd33024 + 64'd512 * i;
    localparam longint unsigned SEED = (64'h1_0000_0000 + DIVISOR) / (2 * DIVISOR);
    assign seed_table[i] = 16'(SEED);
  end

  // The mantissa and its seed are taken from the shift in one stage.
  logic [51:0] norm_shifted;
  logic [15:0] mantissa;
  logic [15:0] seed;

  assign norm_shifted = {norm, 15'd0} >> lead;

  always_ff @(posedge clk) begin
    if (phase[18]) begin
      mantissa <= norm_shifted[15:0];
      seed <= seed_table[norm_shifted[14:9]];
    end
  end

  // r1 = (r0 (2^17 - n)) >> 16 is formed as ((r0 << 17) - r0 n) >> 16, so
  // that the Newton product n feeds the second multiplier without logic.
  // The seed is held back twice to change with the product that uses it.
  logic [15:0] seed_late;
  logic [15:0] seed_out;
  logic [33:0] newton_product;
  logic [34:0] recip_product;
  logic [35:0] recip_full;

  dpd_mul #(.A_BITS(17), .B_BITS(17)) u_newton_mul (
    .clk (clk),
    .a   ({1'b0, mantissa}),
    .b   ({1'b0, seed}),
    .p   (newton_product)
  );

  always_ff @(posedge clk) begin
    if (phase[20]) begin
      seed_late <= seed;
    end
    if (phase[RESPONSE_LATENCY-1]) begin
      seed_out <= seed_late;
    end
  end

  dpd_mul #(.A_BITS(17), .B_BITS(18)) u_recip_mul (
    .clk (clk),
    .a   ({1'b0, seed_late}),
    .b   ({1'b0, newton_product[31:15]}),
    .p   (recip_product)
  );

  assign recip_full = {3'd0, seed_out, 17'd0} - {1'd0, recip_product};

  // RESULTS

  // Below the floor the reciprocal and the shift read as zero.
  always_ff @(posedge clk) begin
    if (phase[RESPONSE_LATENCY-1]) begin
      resp <= held;
      solvable <= above_floor;
      shift <= above_floor ? lead - 6'd4 : 6'd0;
      tag_out <= tag_late;
    end
  end

  assign recip = solvable ? recip_full[32:16] : 17'd0;

  function automatic logic [15:0] saturate(input logic [31:0] sum);
    logic signed [21:0] scaled;
    scaled = sum[31:10];
    if (scaled > 22'sd32767) return 16'h7fff;
    if (scaled < -22'sd32768) return 16'h8000;
    return scaled[15:0];
  endfunction

endmodule
