`timescale 1ns/1ps

module tb_symbol_sink (
  input  logic        clk,
  input  longint      cycle,
  input  logic        in_reset,         // output side in reset, E0 + 1 through H0
  input  logic        valid,
  input  logic [31:0] data,
  output logic        ready
);

  logic [31:0] expected[$];
  longint      stamps[$];               // clk edge of each transfer
  int          received = 0;
  int          errors = 0;
  int          ready_percent = 100;
  longint      hold_until = 0;          // ready stays low through this edge
  bit          stalled = 1'b0;
  logic [31:0] stalled_data;
  bit          started = 1'b0;          // the first reset has reached sym_out

  initial ready = 1'b0;

  function automatic void error(string text);
    errors++;
    if (errors <= 12)
      $display("ERROR: cycle %0d: sym_out: %s", cycle, text);
  endfunction

  function automatic void expect_word(logic [31:0] word);
    expected.push_back(word);
  endfunction

  function automatic void hold(int cycles);
    hold_until = cycle + cycles;
  endfunction

  always @(negedge clk) begin
    // Nothing is taken or judged until the first reset has reached sym_out, because sym_out_valid is
    // undefined at power-up.
    if (in_reset)
      started = 1'b1;

    // valid and data must hold until the transfer
    if (stalled && !in_reset) begin
      if (!valid)
        error("sym_out_valid fell before the transfer");
      else if (data !== stalled_data)
        error($sformatf("sym_out_data changed from %08h to %08h before the transfer", stalled_data, data));
    end

    if (cycle + 1 <= hold_until)
      ready = 1'b0;
    else
      ready = ($urandom_range(0, 99) < ready_percent) && started;

    if (valid === 1'b1 && ready) begin
      if (expected.size() == 0) begin
        error($sformatf("unexpected word %08h after %0d", data, received));
      end else begin
        if (data !== expected[0])
          error($sformatf("word %0d is %08h, expected %08h", received, data, expected[0]));
        void'(expected.pop_front());
      end
      received++;
      stamps.push_back(cycle + 1);
    end

    stalled      = started && (valid === 1'b1) && !ready;
    stalled_data = data;
  end

endmodule
