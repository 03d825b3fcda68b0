// Two register stages of the pass-through DAC sample bus.
module dpd_bus_stages (
  input  logic         clk,
  input  logic [511:0] bus_in,
  output logic [511:0] bus_out
);

  logic [511:0] north_stage;   // under the north pins

  always_ff @(posedge clk) begin
    north_stage <= bus_in;
    bus_out <= north_stage;
  end

endmodule
