// Pipelined core reset with the holds of the port-facing flops and clock gates.
module dpd_reset_tree #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [LEAVES-1:0] rst,          // deep logic, E0 + 3 to H0 + 2
  output logic              hold,         // port-facing flops, to H0 + 7
  output logic              force_open    // clock gates, to H0 + 4
);

  logic              stage1;
  logic              stage2;
  logic [LEAVES-1:0] stage3;
  logic [4:0]        stretch;

  // TREE
  always_ff @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
    stage3 <= {LEAVES{stage2}};
  end

  // STRETCH
  // Every stretch flop also sets straight from the port, so that a reset of
  // a single cycle still holds the ports until the tree has released.
  always_ff @(posedge clk) begin
    stretch[0] <= !rst_n || stage1 || stage2 || (|stage3);
    stretch[4:1] <= stretch[3:0] | {4{!rst_n}};
  end

  assign rst = stage3;
  assign hold = stretch[4];
  assign force_open = stretch[1];

endmodule
