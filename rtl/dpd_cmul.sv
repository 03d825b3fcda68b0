// Complex multiplier pipelined over two cycles, with full-width I and Q.
module dpd_cmul #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16
) (
  input  logic                               clk,
  input  logic signed [A_BITS-1:0]           a_i,
  input  logic signed [A_BITS-1:0]           a_q,
  input  logic signed [B_BITS-1:0]           b_i,
  input  logic signed [B_BITS-1:0]           b_q,
  output logic signed [A_BITS+B_BITS:0]      p_i,
  output logic signed [A_BITS+B_BITS:0]      p_q
);

  logic signed [A_BITS+B_BITS-1:0] ii;
  logic signed [A_BITS+B_BITS-1:0] qq;
  logic signed [A_BITS+B_BITS-1:0] iq;
  logic signed [A_BITS+B_BITS-1:0] qi;

  dpd_mul #(.A_BITS(A_BITS), .B_BITS(B_BITS)) u_ii (.clk(clk), .a(a_i), .b(b_i), .p(ii));
  dpd_mul #(.A_BITS(A_BITS), .B_BITS(B_BITS)) u_qq (.clk(clk), .a(a_q), .b(b_q), .p(qq));
  dpd_mul #(.A_BITS(A_BITS), .B_BITS(B_BITS)) u_iq (.clk(clk), .a(a_i), .b(b_q), .p(iq));
  dpd_mul #(.A_BITS(A_BITS), .B_BITS(B_BITS)) u_qi (.clk(clk), .a(a_q), .b(b_i), .p(qi));

  // Sum and difference are left to the next stage of the user, which
  // usually rounds them anyway.
  assign p_i = (A_BITS+B_BITS+1)'(ii) - (A_BITS+B_BITS+1)'(qq);
  assign p_q = (A_BITS+B_BITS+1)'(iq) + (A_BITS+B_BITS+1)'(qi);

endmodule
