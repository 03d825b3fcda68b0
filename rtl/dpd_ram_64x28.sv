// Wrapper of the 64 x 28 SRAM macro with a registered read port.
module dpd_ram_64x28 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic [27:0] macro_rdata;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The macro's clock-to-output leaves too little of the cycle for logic.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
