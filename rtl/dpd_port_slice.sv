// Register slice for a valid/ready symbol port, with flops on every port pin.
module dpd_port_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             in_taken,    // transfer at the input, one cycle late
  output logic             out_taken    // transfer at the output, one cycle late
);

  logic             sampled_valid;
  logic             sampled_ready;      // in_ready as the sender saw it
  logic             discard;            // clear was high at the last edge
  logic [WIDTH-1:0] sampled_data;
  logic             write;
  logic [WIDTH-1:0] buffer [4];         // oldest word in entry 0
  logic [2:0]       count;              // includes a word loaded at the last edge
  logic [2:0]       count_next;
  logic [2:0]       promised;
  logic             loaded;             // head copied to the output at the last edge
  logic [2:0]       fill;
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             valid_if_stalled;
  logic             loaded_if_ready;
  logic             loaded_if_stalled;
  logic [WIDTH-1:0] data_if_stalled;

  // INPUT SAMPLING
  // Valid and data are captured on every edge with no gate in front, and the
  // transfer is decided a cycle later from the ready that went with them.
  always_ff @(posedge clk) begin
    sampled_valid <= in_valid;
    sampled_data <= in_data;
    sampled_ready <= in_ready;
    discard <= clear;
  end

  // A transfer at a clear edge is reported but its word is dropped.
  assign in_taken = sampled_valid && sampled_ready;
  assign write = in_taken && !discard;

  // READY
  // Ready assumes a transfer whenever it was high. It is raised only while the
  // word possibly in flight and one more would both still fit. Four entries
  // keep one word per cycle, because a word stays counted for two cycles.
  assign count_next = count + {2'd0, write} - {2'd0, loaded};
  assign promised = count_next + {2'd0, in_ready};

  always_ff @(posedge clk) begin
    if (clear)
      in_ready <= 1'b0;
    else
      in_ready <= promised < 3'd4;
  end

  // BUFFER
  always_ff @(posedge clk) begin
    if (clear)
      count <= 3'd0;
    else
      count <= count_next;
  end

  // The entries move down one place as a loaded word retires, and the new
  // word lands behind the last one kept.
  assign fill = count - {2'd0, loaded};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (write && fill == 3'(entry))
        buffer[entry] <= sampled_data;
      else if (loaded && entry < 3)
        buffer[entry] <= buffer[(entry + 1) % 4];
    end
  end

  // NEXT WORD
  // A loaded word leaves the count one edge late, so the word behind it is
  // the next one to offer until then.
  assign head_valid = fill != 3'd0;
  assign head_data = loaded ? buffer[1] : buffer[0];

  // OUTPUT REGISTER
  // Both choices are prepared from flops, so out_ready only selects between
  // them in front of the output flops.
  assign loaded_if_ready = !clear && head_valid;
  assign loaded_if_stalled = !clear && !out_valid && head_valid;
  assign valid_if_stalled = !clear && (out_valid || head_valid);
  assign data_if_stalled = out_valid ? out_data : head_data;

  always_ff @(posedge clk) begin
    out_valid <= out_ready ? loaded_if_ready : valid_if_stalled;
    out_data <= out_ready ? head_data : data_if_stalled;
    loaded <= out_ready ? loaded_if_ready : loaded_if_stalled;
    out_taken <= out_ready && out_valid;
  end

endmodule
