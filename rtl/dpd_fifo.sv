// Symbol FIFO of 128 words on one register-file macro.
module dpd_fifo (
  input  logic        clk,
  input  logic        gclk,           // from the FIFO's own clock gate
  input  logic        clear,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        in_space,       // at least 9 words free
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        clock_enable
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  level;
  logic        write;
  logic        issue;
  logic        pop;
  logic        issued_1;
  logic        issued_2;
  logic [2:0]  reserved;          // prefetch entries held or in flight
  logic [2:0]  buffered;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [31:0] prefetch [4];
  logic [63:0] ram_rdata;

  // FLOW
  assign level = write_pointer - read_pointer;
  assign in_ready = !((write_pointer[6:0] == read_pointer[6:0]) && (write_pointer[7] != read_pointer[7]));
  assign write = in_valid && in_ready;
  assign issue = (write_pointer != read_pointer) && !reserved[2];
  assign out_valid = buffered != 3'd0;
  assign pop = out_valid && out_ready;
  assign out_data = prefetch[head];
  assign clock_enable = write || issue || issued_1 || issued_2;

  // POINTERS
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      issued_1 <= 1'b0;
      issued_2 <= 1'b0;
      reserved <= 3'd0;
      buffered <= 3'd0;
      head <= 2'd0;
      tail <= 2'd0;
      in_space <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, write};
      read_pointer <= read_pointer + {7'd0, issue};
      issued_1 <= issue;
      issued_2 <= issued_1;
      reserved <= reserved + {2'd0, issue} - {2'd0, pop};
      buffered <= buffered + {2'd0, issued_2} - {2'd0, pop};
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, issued_2};
      in_space <= level <= 8'd119;
    end
  end

  // PREFETCH
  // Reads run two cycles ahead into a small buffer, so a word can leave
  // every cycle despite the macro's read latency.
  always_ff @(posedge gclk) begin
    if (issued_2)
      prefetch[tail] <= ram_rdata[31:0];
  end

  dpd_regfile_128x64 u_ram (
    .clk   (gclk),
    .re    (issue),
    .raddr (read_pointer[6:0]),
    .rdata (ram_rdata),
    .we    (write),
    .waddr (write_pointer[6:0]),
    .wdata ({32'd0, in_data})
  );

endmodule
