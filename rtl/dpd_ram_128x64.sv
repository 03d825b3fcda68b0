// Wrapper of the 128 x 64 SRAM macro with a registered read port.
module dpd_ram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  fakeram7_128x64 u_macro (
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
