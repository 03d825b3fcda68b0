// Wrapper of the 128 x 64 register-file macro with a registered read port.
module dpd_regfile_128x64 (
  input  logic        clk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  // The macro's clock-to-output leaves too little of the cycle for logic.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
