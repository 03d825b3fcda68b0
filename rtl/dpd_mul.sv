// Signed multiplier pipelined over two cycles, split into two half products.
module dpd_mul #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16
) (
  input  logic                             clk,
  input  logic signed [A_BITS-1:0]         a,
  input  logic signed [B_BITS-1:0]         b,
  output logic signed [A_BITS+B_BITS-1:0]  p
);

  localparam int LOW_BITS = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;

  logic signed [A_BITS+LOW_BITS:0]         low_product;
  logic signed [A_BITS+HIGH_BITS-1:0]      high_product;
  logic signed [A_BITS+LOW_BITS:0]         low_q;
  logic signed [A_BITS+HIGH_BITS-1:0]      high_q;

  // HALF PRODUCTS
  // The low half of b is taken as unsigned, so only the high half carries the sign.
  assign low_product = a * $signed({1'b0, b[LOW_BITS-1:0]});
  assign high_product = a * $signed(b[B_BITS-1:LOW_BITS]);

  always_ff @(posedge clk) begin
    low_q <= low_product;
    high_q <= high_product;
  end

  // SUM
  always_ff @(posedge clk) begin
    p <= (A_BITS+B_BITS)'(high_q) * (A_BITS+B_BITS)'(2 ** LOW_BITS) + (A_BITS+B_BITS)'(low_q);
  end

endmodule
