`timescale 1ns/1ps

module tb_symbol_source (
  input  logic        clk,
  input  longint      cycle,
  input  logic        in_reset,         // input side in reset, E0 through H0 - 1
  output logic        valid,
  output logic [31:0] data,
  input  logic        ready
);

  logic [31:0] words[$];
  int          gaps[$];                 // idle cycles ahead of each word
  int          sent = 0;
  longint      stamps[$];               // clk edge of each transfer
  bit          fire = 1'b0;             // transfer at the coming edge
  longint      refused = 0;             // cycles offered and not taken
  bit          started = 1'b0;          // the first reset has reached sym_in

  initial begin
    valid = 1'b0;
    data  = '0;
  end

  function automatic void push(logic [31:0] word, int gap);
    words.push_back(word);
    gaps.push_back(gap);
  endfunction

  function automatic bit idle();
    return words.size() == 0 && !valid;
  endfunction

  // Drops everything not yet taken, as the framer does at a reset.
  function automatic void abort();
    words.delete();
    gaps.delete();
    valid = 1'b0;
    fire  = 1'b0;
  endfunction

  // Nothing is offered until the first reset has reached sym_in, because sym_in_ready is undefined at
  // power-up.
  always @(negedge clk) begin
    if (in_reset)
      started = 1'b1;

    if (fire) begin
      sent++;
      void'(words.pop_front());
      void'(gaps.pop_front());
      valid = 1'b0;
    end
    if (started && !valid && words.size() > 0) begin
      if (gaps[0] > 0) begin
        gaps[0]--;
      end else begin
        valid = 1'b1;
        data  = words[0];
      end
    end
    fire = valid && ready;
    if (fire)
      stamps.push_back(cycle + 1);
    if (valid && !ready)
      refused++;
  end

endmodule
