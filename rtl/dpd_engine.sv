// Predistortion engine: window buffers, state buffers, gain table and the two-lane update loop.
module dpd_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic [191:0] taps_h,
  input  logic [191:0] taps_c,
  input  logic [1:0]   passes,
  output logic         load_free,
  input  logic         load_we,
  input  logic [5:0]   load_row,
  input  logic [27:0]  load_word,
  input  logic         load_done,
  input  logic         load_drop,
  input  logic [5:0]   load_count,
  output logic         drain_ready,
  output logic [5:0]   drain_count,
  input  logic         drain_re,
  input  logic [5:0]   drain_row,
  output logic [27:0]  drain_word,
  input  logic         drain_done,
  input  logic         table_we,
  input  logic         table_re,
  input  logic [6:0]   table_entry,
  input  logic [63:0]  table_wdata,
  output logic [63:0]  table_rdata,
  output logic         busy
);

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_RUN,
    LANE_DONE
  } lane_state_t;

  // TAPS
  logic signed [11:0] h_i [8];
  logic signed [11:0] h_q [8];
  logic signed [11:0] c_i [8];
  logic signed [11:0] c_q [8];

  for (genvar t = 0; t < 8; t++) begin : g_taps
    assign h_i[t] = taps_h[24*t +: 12];
    assign h_q[t] = taps_h[24*t+12 +: 12];
    assign c_i[t] = taps_c[24*t +: 12];
    assign c_q[t] = taps_c[24*t+12 +: 12];
  end

  // Taps and the pass count are written only while the engine is idle, so
  // registered copies of them are exact.
  logic [1:0] passes_q;

  always_ff @(posedge clk) begin
    passes_q <= passes;
  end

  // SLOT FRAME
  // Lane A's slot starts at frame 0 and lane B's at frame 16, so every loop
  // stage below serves at most one lane in any cycle.
  logic [4:0] frame;
  logic [4:0] lc [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= '0;
    end
    else begin
      frame <= frame + 5'd1;
    end
  end

  assign lc[0] = frame;
  assign lc[1] = frame + 5'd16;

  // slot cycle of the next clock, for decodes that are registered
  logic [4:0] lcn [2];

  assign lcn[0] = frame + 5'd1;
  assign lcn[1] = frame + 5'd17;

  function automatic logic in_win(logic [4:0] c, int first, int len);
    return (c >= 5'(first)) && ({1'b0, c} < 6'(first + len));
  endfunction

  // LANE STATE
  lane_state_t lstate [2];
  logic        lead [2];          // lead-in slots
  logic [1:0]  lslot [2];
  logic [5:0]  j [2];
  logic [1:0]  pass [2];
  logic        go [2];            // lead-in may proceed
  logic        hold [2];          // primer behind, slot left idle
  logic [6:0]  primed [2];        // rows primed in this window
  logic [9:0]  gain_got [2];      // primer gains of samples 0..9
  logic [5:0]  count [2];
  logic        wtag [2];          // start order, for the drain

  logic        upd [2];
  logic        last_pass [2];
  logic        final_upd [2];
  logic        nxt_read [2];
  logic [5:0]  nxt_row [2];
  logic        nxt_s [2];
  logic [5:0]  resp_j [2];
  logic        eshift_on [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane_flags
    assign upd[l] = lstate[l] == LANE_RUN && !lead[l] && !hold[l];
    assign last_pass[l] = pass[l] == passes_q;
    assign final_upd[l] = upd[l] && last_pass[l] && j[l] == 6'd59;
    assign nxt_read[l] = lstate[l] == LANE_RUN && (lead[l] ? lslot[l] == 2'd3 : !final_upd[l] && !hold[l]);
    assign nxt_row[l] = lead[l] ? 6'd0 : j[l] + 6'd1;
    assign nxt_s[l] = lead[l] || (pass[l] == 2'd1 && j[l] != 6'd63);
    assign resp_j[l] = lead[l] ? {5'd0, lslot[l][0]} : j[l] + 6'd2;
    assign eshift_on[l] = upd[l] || (lstate[l] == LANE_RUN && lead[l] && lslot[l] == 2'd3 && go[l]);
  end

  // BUFFER ROLES
  logic [1:0] load_idx;
  logic [1:0] drain_idx;
  logic [1:0] work_idx [2];
  logic       load_full;
  logic       load_started;
  logic [5:0] load_cnt;
  logic       drain_tag;
  logic       next_tag;
  logic       rd_pend;

  logic       handoff [2];
  logic       take [2];
  logic       finishing [2];
  logic       boundary [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      boundary[l] <= lc[l] == 5'd30;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_roles
    assign finishing[l] = (lstate[l] == LANE_RUN && final_upd[l]) || lstate[l] == LANE_DONE;
    assign handoff[l] = boundary[l] && finishing[l] && (!drain_ready || drain_done) && wtag[l] == drain_tag;
    assign take[l] = boundary[l] && (lstate[l] == LANE_IDLE || handoff[l]) && (load_full || load_done);
  end

  // Only one lane is at its slot boundary in any cycle, so one hand-off and
  // one take at most happen together, and they rotate three buffers.
  logic       bl;
  assign bl = boundary[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_idx <= 2'd0;
      work_idx[0] <= 2'd1;
      work_idx[1] <= 2'd2;
      drain_idx <= 2'd3;
      load_full <= 1'b0;
      load_started <= 1'b0;
      drain_ready <= 1'b0;
      drain_count <= '0;
      drain_tag <= 1'b0;
      next_tag <= 1'b0;
      load_cnt <= '0;
    end
    else begin
      if (load_drop) begin
        load_started <= 1'b0;
      end
      if (load_we) begin
        load_started <= 1'b1;
      end
      if (load_done) begin
        load_full <= 1'b1;
        load_cnt <= load_count;
      end
      if (drain_done) begin
        drain_ready <= 1'b0;
      end
      if (handoff[bl]) begin
        drain_idx <= work_idx[bl];
        drain_ready <= 1'b1;
        drain_count <= count[bl];
        drain_tag <= !drain_tag;
      end
      if (take[bl]) begin
        work_idx[bl] <= load_idx;
        load_idx <= handoff[bl] ? drain_idx : work_idx[bl];
        load_full <= 1'b0;
        load_started <= 1'b0;
        next_tag <= !next_tag;
      end
      else if (handoff[bl]) begin
        work_idx[bl] <= drain_idx;
      end
    end
  end

  assign load_free = !load_full;

  // LANE SEQUENCING
  logic primer_busy;

  // rows that must be primed before a pass-1 update of symbol jj
  function automatic logic [6:0] need_rows(logic [5:0] jj);
    return (jj >= 6'd55) ? 7'd64 : {1'b0, jj} + 7'd9;
  endfunction

  for (genvar l = 0; l < 2; l++) begin : g_seq
    always_ff @(posedge clk) begin
      if (rst) begin
        lstate[l] <= LANE_IDLE;
        lead[l] <= 1'b0;
        lslot[l] <= '0;
        j[l] <= '0;
        pass[l] <= 2'd1;
        go[l] <= 1'b0;
        hold[l] <= 1'b0;
        count[l] <= '0;
        wtag[l] <= 1'b0;
      end
      else begin
        if (lstate[l] == LANE_RUN && lead[l] && lslot[l] == 2'd2 && lc[l] == 5'd27) begin
          go[l] <= &gain_got[l][7:0];
        end
        if (lstate[l] == LANE_RUN && lead[l] && lslot[l] == 2'd3 && lc[l] == 5'd20) begin
          go[l] <= primed[l] >= 7'd8 && &gain_got[l];
        end
        if (boundary[l]) begin
          if (lstate[l] == LANE_RUN) begin
            if (lead[l]) begin
              if (!lslot[l][1] || go[l]) begin
                lslot[l] <= lslot[l] + 2'd1;
                if (lslot[l] == 2'd3) begin
                  lead[l] <= 1'b0;
                  hold[l] <= primed[l] < need_rows(6'd0);
                  j[l] <= '0;
                  pass[l] <= 2'd1;
                end
              end
            end
            else if (hold[l]) begin
              hold[l] <= primed[l] < need_rows(j[l]);
            end
            else if (final_upd[l]) begin
              lstate[l] <= LANE_DONE;
            end
            else if (j[l] == 6'd63) begin
              j[l] <= '0;
              pass[l] <= pass[l] + 2'd1;
            end
            else begin
              j[l] <= j[l] + 6'd1;
              hold[l] <= pass[l] == 2'd1 && primed[l] < need_rows(j[l] + 6'd1);
            end
          end
          if (handoff[l]) begin
            lstate[l] <= LANE_IDLE;
          end
          if (take[l]) begin
            lstate[l] <= LANE_RUN;
            lead[l] <= 1'b1;
            lslot[l] <= '0;
            go[l] <= 1'b0;
            hold[l] <= 1'b0;
            count[l] <= load_full ? load_cnt : load_count;
            wtag[l] <= next_tag;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pend <= 1'b0;
    end
    else begin
      rd_pend <= table_re || drain_re;
    end
  end

  assign busy = lstate[0] != LANE_IDLE || lstate[1] != LANE_IDLE || load_full || load_started || drain_ready || rd_pend || primer_busy;

  // PRIMER
  logic         job_start;
  logic         job_lane;
  logic [5:0]   job_first;
  logic [5:0]   job_last;
  logic         sym_re;
  logic         sym_lane;
  logic [5:0]   sym_row;
  logic         sym_gnt;
  logic [27:0]  sym_word;
  logic         tbl_re;
  logic [6:0]   tbl_entry;
  logic         tbl_gnt;
  logic [63:0]  tbl_word;
  logic         st_we;
  logic [6:0]   st_row;
  logic [63:0]  st_u;
  logic [63:0]  st_v;
  logic [39:0]  st_e;
  logic         st_gnt;
  logic         gain_valid;
  logic         gain_lane;
  logic [6:0]   gain_sample;
  logic [31:0]  gain_word;

  dpd_primer u_primer (
    .clk         (clk),
    .rst         (rst),
    .taps_h      (taps_h),
    .taps_c      (taps_c),
    .job_start   (job_start),
    .job_lane    (job_lane),
    .job_first   (job_first),
    .job_last    (job_last),
    .job_busy    (primer_busy),
    .sym_re      (sym_re),
    .sym_lane    (sym_lane),
    .sym_row     (sym_row),
    .sym_gnt     (sym_gnt),
    .sym_word    (sym_word),
    .tbl_re      (tbl_re),
    .tbl_entry   (tbl_entry),
    .tbl_gnt     (tbl_gnt),
    .tbl_word    (tbl_word),
    .st_we       (st_we),
    .st_row      (st_row),
    .st_u        (st_u),
    .st_v        (st_v),
    .st_e        (st_e),
    .st_gnt      (st_gnt),
    .gain_valid  (gain_valid),
    .gain_lane   (gain_lane),
    .gain_sample (gain_sample),
    .gain_word   (gain_word)
  );

  // Lead-in job at the first slot, then one row ahead of every pass-1 update.
  always_comb begin
    job_start = 1'b0;
    job_lane = 1'b0;
    job_first = '0;
    job_last = '0;
    for (int l = 0; l < 2; l++) begin
      if (lstate[l] == LANE_RUN && lc[l] == 5'd0) begin
        if (lead[l] && lslot[l] == 2'd0) begin
          job_start = 1'b1;
          job_lane = 1'(l);
          job_first = 6'd0;
          job_last = 6'd8;
        end
        if (upd[l] && pass[l] == 2'd1 && j[l] <= 6'd54) begin
          job_start = 1'b1;
          job_lane = 1'(l);
          job_first = j[l] + 6'd9;
          job_last = j[l] + 6'd9;
        end
      end
    end
  end

  // WINDOW BUFFERS
  logic        wb_ce [4];
  logic        wb_we [4];
  logic [5:0]  wb_addr [4];
  logic [27:0] wb_wdata [4];
  logic [27:0] wb_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_wbuf
    dpd_ram_64x28 u_wbuf (
      .clk   (clk),
      .ce    (wb_ce[b]),
      .we    (wb_we[b]),
      .addr  (wb_addr[b]),
      .wdata (wb_wdata[b]),
      .rdata (wb_rdata[b])
    );
  end

  // lane accesses of its own work buffer
  logic        la_ce [2];
  logic        la_we [2];
  logic [5:0]  la_addr [2];
  logic [27:0] la_wdata [2];
  logic        la_loop [2];
  logic        fw_en [2];
  logic [5:0]  fw_row [2];
  logic [27:0] fw_data [2];
  logic [13:0] xnew_i;
  logic [13:0] xnew_q;

  // x write at slot cycle 1 and read of the next row at 27, decoded ahead
  logic        la_x [2];
  logic        la_next [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      la_x[l] <= upd[l] && lc[l] == 5'd0;
      la_next[l] <= nxt_read[l] && lc[l] == 5'd26;
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      la_loop[l] = 1'b0;
      la_ce[l] = 1'b0;
      la_we[l] = 1'b0;
      la_addr[l] = sym_row;
      la_wdata[l] = {xnew_q, xnew_i};
      if (la_x[l]) begin
        la_loop[l] = 1'b1;
        la_ce[l] = 1'b1;
        la_we[l] = 1'b1;
        la_addr[l] = j[l];
      end
      if (la_next[l]) begin
        la_loop[l] = 1'b1;
        la_ce[l] = 1'b1;
        la_addr[l] = nxt_row[l];
      end
      if (fw_en[l]) begin
        la_loop[l] = 1'b1;
        la_ce[l] = 1'b1;
        la_we[l] = 1'b1;
        la_addr[l] = fw_row[l];
        la_wdata[l] = fw_data[l];
      end
      if (!la_loop[l] && sym_re && sym_lane == 1'(l)) begin
        la_ce[l] = 1'b1;
      end
    end
  end

  assign sym_gnt = sym_re && !la_loop[sym_lane];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wb_ce[b] = 1'b0;
      wb_we[b] = 1'b0;
      wb_addr[b] = drain_row;
      wb_wdata[b] = load_word;
      if (2'(b) == load_idx) begin
        wb_ce[b] = load_we;
        wb_we[b] = 1'b1;
        wb_addr[b] = load_row;
      end
      else if (2'(b) == drain_idx) begin
        wb_ce[b] = drain_re;
      end
      else begin
        for (int l = 0; l < 2; l++) begin
          if (2'(b) == work_idx[l]) begin
            wb_ce[b] = la_ce[l];
            wb_we[b] = la_we[l];
            wb_addr[b] = la_addr[l];
            wb_wdata[b] = la_wdata[l];
          end
        end
      end
    end
  end

  // read data follows the buffer that was addressed two cycles before
  logic [1:0] drain_idx_d [2];
  logic [1:0] sym_idx_d [2];

  always_ff @(posedge clk) begin
    drain_idx_d[0] <= drain_idx;
    drain_idx_d[1] <= drain_idx_d[0];
    sym_idx_d[0] <= work_idx[sym_lane];
    sym_idx_d[1] <= sym_idx_d[0];
  end

  assign drain_word = wb_rdata[drain_idx_d[1]];
  assign sym_word = wb_rdata[sym_idx_d[1]];

  // STATE BUFFERS
  logic        u_re;
  logic [6:0]  u_raddr;
  logic [63:0] u_rdata;
  logic        u_we;
  logic [6:0]  u_waddr;
  logic [63:0] u_wdata;
  logic        v_re;
  logic [6:0]  v_raddr;
  logic [63:0] v_rdata;
  logic        v_we;
  logic [6:0]  v_waddr;
  logic [63:0] v_wdata;
  logic        e_re;
  logic [6:0]  e_raddr;
  logic [63:0] e_rdata;
  logic        e_we;
  logic [6:0]  e_waddr;
  logic [63:0] e_wdata;

  dpd_regfile_128x64 u_ubuf (
    .clk   (clk),
    .re    (u_re),
    .raddr (u_raddr),
    .rdata (u_rdata),
    .we    (u_we),
    .waddr (u_waddr),
    .wdata (u_wdata)
  );

  dpd_regfile_128x64 u_vbuf (
    .clk   (clk),
    .re    (v_re),
    .raddr (v_raddr),
    .rdata (v_rdata),
    .we    (v_we),
    .waddr (v_waddr),
    .wdata (v_wdata)
  );

  dpd_regfile_128x64 u_ebuf (
    .clk   (clk),
    .re    (e_re),
    .raddr (e_raddr),
    .rdata (e_rdata),
    .we    (e_we),
    .waddr (e_waddr),
    .wdata (e_wdata)
  );

  logic [31:0] uspan [2][8];     // u of samples 2j..2j+7, entry n mod 8
  logic [31:0] vspan [2][8];
  logic [39:0] espan [2][8];     // outputs j..j+7 with flags
  logic [39:0] enext [2];        // output j+8
  logic [39:0] e_out0;

  // Loop accesses of the state buffers are decoded a cycle ahead. The write
  // data are taken at the access, because the spans are written up to the
  // cycle before.
  logic        u_we_loop;
  logic        v_we_loop;
  logic        e_we_loop;
  logic        sb_lane;            // lane of the loop writes
  logic [1:0]  sb_pair;            // span entries of the written row

  always_ff @(posedge clk) begin
    u_re <= 1'b0;
    u_raddr <= '0;
    v_re <= 1'b0;
    v_raddr <= '0;
    e_re <= 1'b0;
    e_raddr <= '0;
    u_we_loop <= 1'b0;
    v_we_loop <= 1'b0;
    e_we_loop <= 1'b0;
    sb_lane <= 1'b0;
    sb_pair <= '0;
    for (int l = 0; l < 2; l++) begin
      if (upd[l]) begin
        if (lcn[l] == 5'd9) begin
          u_re <= 1'b1;
          u_raddr <= {1'(l), j[l] + 6'd5};
        end
        if (lcn[l] == 5'd12) begin
          u_re <= 1'b1;
          u_raddr <= {1'(l), j[l] + 6'd4};
        end
        if (lcn[l] == 5'd16) begin
          v_re <= 1'b1;
          v_raddr <= {1'(l), j[l] + 6'd4};
        end
        if (lcn[l] == 5'd17) begin
          e_re <= 1'b1;
          e_raddr <= {1'(l), j[l] + 6'd8};
        end
        if (lcn[l] == 5'd5) begin
          u_we_loop <= 1'b1;
        end
        if (lcn[l] == 5'd16) begin
          v_we_loop <= 1'b1;
        end
        if (lcn[l] == 5'd18) begin
          e_we_loop <= 1'b1;
        end
        if (lcn[l] == 5'd5 || lcn[l] == 5'd16 || lcn[l] == 5'd18) begin
          sb_lane <= 1'(l);
          sb_pair <= j[l][1:0];
        end
      end
    end
  end

  always_comb begin
    u_waddr = st_row;
    v_waddr = st_row;
    e_waddr = st_row;
    u_wdata = st_u;
    v_wdata = st_v;
    e_wdata = {24'd0, st_e};
    if (u_we_loop) begin
      u_waddr = {sb_lane, j[sb_lane]};
      u_wdata = {uspan[sb_lane][{sb_pair, 1'b1}], uspan[sb_lane][{sb_pair, 1'b0}]};
    end
    if (v_we_loop) begin
      v_waddr = {sb_lane, j[sb_lane]};
      v_wdata = {vspan[sb_lane][{sb_pair, 1'b1}], vspan[sb_lane][{sb_pair, 1'b0}]};
    end
    if (e_we_loop) begin
      e_waddr = {sb_lane, j[sb_lane]};
      e_wdata = {24'd0, e_out0};
    end
  end

  assign st_gnt = st_we && !u_we_loop && !v_we_loop && !e_we_loop;
  assign u_we = u_we_loop || st_gnt;
  assign v_we = v_we_loop || st_gnt;
  assign e_we = e_we_loop || st_gnt;

  // GAIN TABLE
  logic        t_ce;
  logic        t_we;
  logic [6:0]  t_addr;
  logic [63:0] t_rdata;
  logic        k_valid;
  logic [6:0]  k_q;

  dpd_ram_128x64 u_table (
    .clk   (clk),
    .ce    (t_ce),
    .we    (t_we),
    .addr  (t_addr),
    .wdata (table_wdata),
    .rdata (t_rdata)
  );

  always_comb begin
    t_ce = table_re || table_we;
    t_we = table_we;
    t_addr = table_entry;
    if (tbl_re) begin
      t_ce = 1'b1;
      t_we = 1'b0;
      t_addr = tbl_entry;
    end
    if (k_valid) begin
      t_ce = 1'b1;
      t_we = 1'b0;
      t_addr = k_q;
    end
  end

  assign tbl_gnt = tbl_re && !k_valid;
  assign tbl_word = t_rdata;
  assign table_rdata = t_rdata;

  // RESPONSE
  logic             resp_start;
  logic             resp_tag;
  logic [7:0][31:0] resp_gains;
  logic [7:0]       resp_mask;
  logic             resp_done;
  logic             resp_tag_out;
  logic [7:0][31:0] resp_r;
  logic             resp_solvable;
  logic [16:0]      resp_recip;
  logic [5:0]       resp_shift;

  dpd_response u_response (
    .clk      (clk),
    .rst      (rst),
    .taps_h   (taps_h),
    .taps_c   (taps_c),
    .start    (resp_start),
    .tag_in   (resp_tag),
    .gains    (resp_gains),
    .out_mask (resp_mask),
    .done     (resp_done),
    .tag_out  (resp_tag_out),
    .resp     (resp_r),
    .solvable (resp_solvable),
    .recip    (resp_recip),
    .shift    (resp_shift)
  );

  logic [63:0] gq [2][4];        // gains of the last four rows looked up, 3 newest
  logic [63:0] grow4 [2];        // primer gains of row 4 in the lead-in
  logic [31:0] glast [2][4];     // loop gains of t = 4..7
  logic [31:0] rl [2][8];        // latched response
  logic        rl_solvable [2];
  logic [16:0] rl_recip [2];
  logic [5:0]  rl_shift [2];

  // The job is decoded a cycle ahead. Gain 0 enters a multiplier straight
  // from the port, so it is registered as well. In the third lead-in slot, go
  // is set by that same clock and is taken from the gains that set it.
  logic [31:0] resp_gain0;
  logic        rl_sel;
  logic        rs_lead3;           // third lead-in slot
  logic        rs_loop;            // gains of t = 0..3 from the loop
  logic [7:1]  rs_keep;            // gain of a sample below 128

  always_ff @(posedge clk) begin
    logic        l;
    logic        go_next;
    logic [31:0] g0;
    l = lcn[1] == 5'd28;
    go_next = lslot[l] == 2'd2 ? &gain_got[l][7:0] : go[l];
    resp_start <= lcn[l] == 5'd28 && lstate[l] == LANE_RUN && (lead[l] ? lslot[l][1] && go_next : upd[l] && (!last_pass[l] || j[l] <= 6'd57));
    resp_tag <= l;
    rl_sel <= l;
    rs_lead3 <= lead[l] && lslot[l] == 2'd3;
    rs_loop <= !lead[l] && resp_j[l] >= 6'd2;
    for (int i = 1; i < 8; i++) begin
      rs_keep[i] <= {1'b0, resp_j[l], 1'b0} + 8'(i) < 8'd128;
    end
    for (int i = 0; i < 8; i++) begin
      resp_mask[i] <= ({1'b0, resp_j[l]} + 7'(i) >= 7'd7) && ({1'b0, resp_j[l]} + 7'(i) <= 7'd63);
    end
    g0 = gq[l][0][31:0];
    if (lead[l] && lslot[l] == 2'd3) begin
      g0 = gq[l][1][31:0];
    end
    else if (!lead[l] && resp_j[l] >= 6'd2) begin
      g0 = glast[l][0];
    end
    resp_gain0 <= g0;
  end

  always_comb begin
    logic [31:0] g [8];
    for (int i = 0; i < 4; i++) begin
      g[2*i] = gq[rl_sel][i][31:0];
      g[2*i+1] = gq[rl_sel][i][63:32];
    end
    if (rs_lead3) begin
      for (int i = 0; i < 3; i++) begin
        g[2*i] = gq[rl_sel][i+1][31:0];
        g[2*i+1] = gq[rl_sel][i+1][63:32];
      end
      g[6] = grow4[rl_sel][31:0];
      g[7] = grow4[rl_sel][63:32];
    end
    else if (rs_loop) begin
      for (int i = 0; i < 4; i++) begin
        g[i] = glast[rl_sel][i];
      end
      g[4] = gq[rl_sel][2][31:0];
      g[5] = gq[rl_sel][2][63:32];
      g[6] = gq[rl_sel][3][31:0];
      g[7] = gq[rl_sel][3][63:32];
    end
    resp_gains[0] = resp_gain0;
    for (int i = 1; i < 8; i++) begin
      resp_gains[i] = rs_keep[i] ? g[i] : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (resp_done) begin
      for (int m = 0; m < 8; m++) begin
        rl[resp_tag_out][m] <= resp_r[m];
      end
      rl_solvable[resp_tag_out] <= resp_solvable;
      rl_recip[resp_tag_out] <= resp_recip;
      rl_shift[resp_tag_out] <= resp_shift;
    end
  end

  // LEAD-IN CAPTURE
  // The lead-in takes the first state rows and gains from the primer as it
  // writes them, because the state buffers are not read before slot 0.
  logic        sn_lane;
  logic [5:0]  sn_row;
  logic        gn_lane;
  logic [3:0]  gn_sample;

  assign sn_lane = st_row[6];
  assign sn_row = st_row[5:0];
  assign gn_lane = gain_lane;
  assign gn_sample = gain_sample[3:0];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (boundary[l] && take[l]) begin
        primed[l] <= '0;
        gain_got[l] <= '0;
      end
    end
    if (st_gnt) begin
      primed[sn_lane] <= primed[sn_lane] + 7'd1;
    end
    if (gain_valid && lead[gn_lane] && gain_sample < 7'd10) begin
      gain_got[gn_lane][gn_sample] <= 1'b1;
    end
  end

  // SLOT CONTROL OF THE SHARED LOOP
  // Each stage below serves the lane whose slot cycle lies in its window. The
  // selects are decoded one cycle ahead from the next slot cycle and held in
  // registers. No window opens at slot cycle 0, so the lane state they see is
  // already that of the slot.

  // n = 2j + t is absent from 128 on
  function automatic logic present(logic [5:0] jj, logic [2:0] t);
    return ({1'b0, jj, 1'b0} + 8'(t)) < 8'd128;
  endfunction

  // entry of sample 2j + t in a lane span
  function automatic logic [2:0] span_entry(logic [5:0] jj, logic [4:0] c, int first);
    return {jj[1:0], 1'b0} + 3'(c - 5'(first));
  endfunction

  logic        s_uo;
  logic        l_uo;
  logic [2:0]  i_uo;
  logic        s_un;
  logic        w_un;               // new u is kept in the span
  logic        l_un;
  logic [2:0]  i_un;
  logic        sq_lo;              // take the row read ahead from the u buffer
  logic        sq_hi;
  logic        s_kk;
  logic        s_vo;
  logic        l_vo;
  logic [2:0]  i_vo;
  logic        k_dv;               // dv is kept, else zero
  logic        w_dv;
  logic        l_dv;
  logic [2:0]  i_dv;
  logic        l_ac;
  logic        ac_t0;
  logic [7:0]  ac_hit;
  logic [7:0]  eu_wr;

  always_ff @(posedge clk) begin
    s_uo <= 1'b0;
    l_uo <= 1'b0;
    i_uo <= '0;
    s_un <= 1'b0;
    w_un <= 1'b0;
    l_un <= 1'b0;
    i_un <= '0;
    sq_lo <= 1'b0;
    sq_hi <= 1'b0;
    s_kk <= 1'b0;
    s_vo <= 1'b0;
    l_vo <= 1'b0;
    i_vo <= '0;
    k_dv <= 1'b1;
    w_dv <= 1'b0;
    l_dv <= 1'b0;
    i_dv <= '0;
    for (int l = 0; l < 2; l++) begin
      if (upd[l] && in_win(lcn[l], 2, 8)) begin
        s_uo <= 1'b1;
        l_uo <= 1'(l);
        i_uo <= span_entry(j[l], lcn[l], 2);
      end
      if (upd[l] && in_win(lcn[l], 3, 8)) begin
        s_un <= 1'b1;
        w_un <= present(j[l], 3'(lcn[l] - 5'd3));
        l_un <= 1'(l);
        i_un <= span_entry(j[l], lcn[l], 3);
      end
      if (upd[l] && lcn[l] == 5'd11) begin
        sq_lo <= 1'b1;
      end
      if (upd[l] && lcn[l] == 5'd12) begin
        sq_hi <= 1'b1;
      end
      if (upd[l] && in_win(lcn[l], 6, 10)) begin
        s_kk <= 1'b1;
      end
      if (upd[l] && in_win(lcn[l], 13, 8)) begin
        s_vo <= 1'b1;
        l_vo <= 1'(l);
        i_vo <= span_entry(j[l], lcn[l], 13);
      end
      if (upd[l] && in_win(lcn[l], 14, 8)) begin
        k_dv <= present(j[l], 3'(lcn[l] - 5'd14));
        w_dv <= present(j[l], 3'(lcn[l] - 5'd14));
        l_dv <= 1'(l);
        i_dv <= span_entry(j[l], lcn[l], 14);
      end
    end
  end

  // Accumulator q takes products of dv t for 2q - 7 <= t <= 2q, of the tap
  // pair q - (t + 1) / 2, and writes its error at the last of them.
  always_ff @(posedge clk) begin
    l_ac <= 1'b0;
    ac_t0 <= 1'b0;
    ac_hit <= '0;
    eu_wr <= '0;
    for (int l = 0; l < 2; l++) begin
      if (upd[l] && in_win(lcn[l], 17, 8)) begin
        logic [2:0] t;
        logic [2:0] base;
        t = 3'(lcn[l] - 5'd17);
        base = 3'((4'(t) + 4'd1) >> 1);
        l_ac <= 1'(l);
        ac_t0 <= t == 3'd0;
        for (int q = 0; q < 8; q++) begin
          logic [6:0] k;
          logic       hit;
          k = {1'b0, j[l]} + 7'(q);
          hit = (4'(q) >= 4'(base)) && (4'(q) - 4'(base) <= 4'd3);
          ac_hit[q] <= hit;
          eu_wr[q] <= hit && 4'(t) == ((q >= 4) ? 4'd7 : 4'(2 * q)) && k >= 7'd7 && k <= 7'd63;
        end
      end
    end
  end

  // CLAMP AND APPLY DELTA
  logic signed [17:0] qd [2][2];      // delta before the final round, I and Q
  logic signed [13:0] xcur [2][2];
  logic signed [14:0] d_q [2];
  logic               xc_load [2];     // x of the next row at slot cycle 29

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      xc_load[l] <= nxt_read[l] && lc[l] == 5'd28;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (xc_load[l]) begin
        if (nxt_s[l]) begin
          xcur[l][0] <= 14'($signed(wb_rdata[work_idx[l]][11:0]));
          xcur[l][1] <= 14'($signed(wb_rdata[work_idx[l]][23:12]));
        end
        else begin
          xcur[l][0] <= wb_rdata[work_idx[l]][13:0];
          xcur[l][1] <= wb_rdata[work_idx[l]][27:14];
        end
      end
    end
  end

  // The clamp runs at slot cycle 0 of either lane, updating or not, because
  // its results are read only by the update of that slot. The limits of qd
  // are those of 2x + 1 + qd, the doubled new x before its round.
  logic        clamp_on;
  logic        clamp_lane;

  always_ff @(posedge clk) begin
    clamp_on <= lcn[0][3:0] == 4'd0;
    clamp_lane <= lcn[0][4];
  end

  always_ff @(posedge clk) begin
    if (clamp_on) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [17:0] qc;
        logic signed [13:0] xc;
        logic signed [17:0] half;
        logic signed [18:0] x2;
        qc = qd[clamp_lane][c];
        xc = xcur[clamp_lane][c];
        half = (qc + 18'sd1) >>> 1;
        x2 = (19'(xc) <<< 1) + 19'sd1 + 19'(qc);
        if (x2 > 19'sd16383) begin
          d_q[c] <= 15'sd8191 - 15'(xc);
          if (c == 0) xnew_i <= 14'h1FFF;
          else xnew_q <= 14'h1FFF;
        end
        else if (x2 < -19'sd16384) begin
          d_q[c] <= -15'sd8192 - 15'(xc);
          if (c == 0) xnew_i <= 14'h2000;
          else xnew_q <= 14'h2000;
        end
        else begin
          d_q[c] <= 15'(half);
          if (c == 0) xnew_i <= 14'(x2 >>> 1);
          else xnew_q <= 14'(x2 >>> 1);
        end
      end
    end
  end

  // D * H AND NEW U
  logic signed [11:0] dh_hi;
  logic signed [11:0] dh_hq;
  logic signed [26:0] dh_ii;
  logic signed [26:0] dh_qq;
  logic signed [26:0] dh_iq;
  logic signed [26:0] dh_qi;

  // Tap t of h is wanted in slot cycle t + 1 of either lane, which has the
  // low bits of the frame count less one.
  always_ff @(posedge clk) begin
    dh_hi <= h_i[frame[2:0]];
    dh_hq <= h_q[frame[2:0]];
  end

  dpd_mul #(.A_BITS(15), .B_BITS(12)) u_dh_ii (.clk(clk), .a(d_q[0]), .b(dh_hi), .p(dh_ii));
  dpd_mul #(.A_BITS(15), .B_BITS(12)) u_dh_qq (.clk(clk), .a(d_q[1]), .b(dh_hq), .p(dh_qq));
  dpd_mul #(.A_BITS(15), .B_BITS(12)) u_dh_iq (.clk(clk), .a(d_q[0]), .b(dh_hq), .p(dh_iq));
  dpd_mul #(.A_BITS(15), .B_BITS(12)) u_dh_qi (.clk(clk), .a(d_q[1]), .b(dh_hi), .p(dh_qi));

  logic [31:0] uold_q;

  always_ff @(posedge clk) begin
    if (s_uo) begin
      uold_q <= uspan[l_uo][i_uo];
    end
  end

  function automatic logic [15:0] sat16_30(logic signed [29:0] a);
    if (a > 30'sd32767) return 16'h7FFF;
    if (a < -30'sd32768) return 16'h8000;
    return a[15:0];
  endfunction

  logic [15:0] unew_i;
  logic [15:0] unew_qc;
  logic [31:0] unew_q;

  always_comb begin
    logic signed [29:0] si;
    logic signed [29:0] sq;
    si = ((30'(signed'(uold_q[15:0])) <<< 8) + 30'sd128 + 30'(dh_ii) - 30'(dh_qq)) >>> 8;
    sq = ((30'(signed'(uold_q[31:16])) <<< 8) + 30'sd128 + 30'(dh_iq) + 30'(dh_qi)) >>> 8;
    unew_i = sat16_30(si);
    unew_qc = sat16_30(sq);
  end

  assign unew_q = {unew_qc, unew_i};

  // |U|^2, SEGMENT AND FRACTION
  // The square takes the new u of each sample and then the two halves of
  // row j + 5 from one register. The row is read at slot cycle 9, a cycle
  // earlier than the square needs it, so that no select stands before the
  // multiplier.
  logic [31:0] sq_in;
  logic [31:0] sq_high;
  logic signed [31:0] sq_i;
  logic signed [31:0] sq_q;

  always_ff @(posedge clk) begin
    if (s_un) begin
      sq_in <= unew_q;
    end
    if (sq_lo) begin
      sq_in <= u_rdata[31:0];
      sq_high <= u_rdata[63:32];
    end
    if (sq_hi) begin
      sq_in <= sq_high;
    end
  end

  dpd_mul #(.A_BITS(16), .B_BITS(16)) u_sq_i (.clk(clk), .a(sq_in[15:0]), .b(sq_in[15:0]), .p(sq_i));
  dpd_mul #(.A_BITS(16), .B_BITS(16)) u_sq_q (.clk(clk), .a(sq_in[31:16]), .b(sq_in[31:16]), .p(sq_q));

  logic [9:0] f_q;
  logic [9:0] f_d1;
  logic [9:0] f_d2;

  always_ff @(posedge clk) begin
    logic [32:0] p;
    p = 33'(unsigned'(sq_i)) + 33'(unsigned'(sq_q));
    if (p >= 33'h1000_0000) begin
      k_q <= 7'd127;
      f_q <= 10'd1023;
    end
    else begin
      k_q <= p[27:21];
      f_q <= p[20:11];
    end
    f_d1 <= f_q;
    f_d2 <= f_d1;
    if (rst) begin
      k_valid <= 1'b0;
    end
    else begin
      k_valid <= s_kk;
    end
  end

  // TABLE READ, G + D F
  logic signed [26:0] df_i;
  logic signed [26:0] df_q;
  logic [31:0]        gtab_d1;
  logic [31:0]        gtab_d2;
  logic [31:0]        g_q;

  dpd_mul #(.A_BITS(16), .B_BITS(11)) u_df_i (.clk(clk), .a(t_rdata[47:32]), .b({1'b0, f_d2}), .p(df_i));
  dpd_mul #(.A_BITS(16), .B_BITS(11)) u_df_q (.clk(clk), .a(t_rdata[63:48]), .b({1'b0, f_d2}), .p(df_q));

  function automatic logic [15:0] gain_of(logic signed [15:0] gt, logic signed [26:0] df);
    logic signed [27:0] s;
    s = ((28'(gt) <<< 10) + 28'sd512 + 28'(df)) >>> 10;
    if (s > 28'sd32767) return 16'h7FFF;
    if (s < -28'sd32768) return 16'h8000;
    return s[15:0];
  endfunction

  always_ff @(posedge clk) begin
    gtab_d1 <= t_rdata[31:0];
    gtab_d2 <= gtab_d1;
    g_q <= {gain_of(gtab_d2[31:16], df_q), gain_of(gtab_d2[15:0], df_i)};
  end

  // lookup results and loop gains for the responses
  logic [31:0] lk_lo;
  logic [3:0]  gl_we [2];          // glast entry written
  logic        lk_we;
  logic        gq_loop [2];
  logic        gq_lead [2];

  always_ff @(posedge clk) begin
    lk_we <= 1'b0;
    for (int l = 0; l < 2; l++) begin
      for (int t = 0; t < 4; t++) begin
        gl_we[l][t] <= upd[l] && lcn[l] == 5'(16 + t);
      end
      if (upd[l] && lcn[l] == 5'd20) begin
        lk_we <= 1'b1;
      end
      gq_loop[l] <= upd[l] && lcn[l] == 5'd21;
      gq_lead[l] <= lead[l] && lslot[l] == 2'd3 && lcn[l] == 5'd28 && go[l];
    end
  end

  always_ff @(posedge clk) begin
    if (lk_we) begin
      lk_lo <= g_q;
    end
    for (int l = 0; l < 2; l++) begin
      for (int t = 0; t < 4; t++) begin
        if (gl_we[l][t]) begin
          glast[l][t] <= g_q;
        end
      end
      if (gq_loop[l]) begin
        gq[l][0] <= gq[l][1];
        gq[l][1] <= gq[l][2];
        gq[l][2] <= gq[l][3];
        gq[l][3] <= {g_q, lk_lo};
      end
      if (gq_lead[l]) begin
        gq[l][0] <= gq[l][1];
        gq[l][1] <= gq[l][2];
        gq[l][2] <= gq[l][3];
        gq[l][3] <= grow4[l];
      end
    end
    if (gain_valid && lead[gn_lane] && gain_sample < 7'd10) begin
      if (gain_sample[3]) begin
        if (gain_sample[0]) grow4[gn_lane][63:32] <= gain_word;
        else grow4[gn_lane][31:0] <= gain_word;
      end
      else begin
        if (gain_sample[0]) gq[gn_lane][gain_sample[2:1]][63:32] <= gain_word;
        else gq[gn_lane][gain_sample[2:1]][31:0] <= gain_word;
      end
    end
  end

  // V_NEW = G U, DV
  logic [31:0]        gu_u;
  logic signed [24:0] gu_low [4];      // ii, qq, iq, qi
  logic signed [23:0] gu_high [4];
  logic signed [32:0] gu_sum [2];      // with the rounding half

  // The span entries are final a cycle before the product takes them.
  always_ff @(posedge clk) begin
    logic       l;
    l = upd[1] && in_win(lcn[1], 12, 8);
    gu_u <= uspan[l][span_entry(j[l], lcn[l], 12)];
  end

  // The four products are split into half products as in dpd_mul, and the
  // complex sums and the rounding half are taken in their second stage, which
  // leaves only the saturation and dv to the stage after it.
  function automatic logic signed [24:0] gu_low_half(logic [15:0] a, logic [15:0] b);
    return signed'(a) * signed'({1'b0, b[7:0]});
  endfunction

  function automatic logic signed [23:0] gu_high_half(logic [15:0] a, logic [15:0] b);
    return signed'(a) * signed'(b[15:8]);
  endfunction

  always_ff @(posedge clk) begin
    gu_low[0] <= gu_low_half(g_q[15:0], gu_u[15:0]);
    gu_low[1] <= gu_low_half(g_q[31:16], gu_u[31:16]);
    gu_low[2] <= gu_low_half(g_q[15:0], gu_u[31:16]);
    gu_low[3] <= gu_low_half(g_q[31:16], gu_u[15:0]);
    gu_high[0] <= gu_high_half(g_q[15:0], gu_u[15:0]);
    gu_high[1] <= gu_high_half(g_q[31:16], gu_u[31:16]);
    gu_high[2] <= gu_high_half(g_q[15:0], gu_u[31:16]);
    gu_high[3] <= gu_high_half(g_q[31:16], gu_u[15:0]);
  end

  always_ff @(posedge clk) begin
    gu_sum[0] <= (33'(gu_high[0]) <<< 8) + 33'(gu_low[0]) - (33'(gu_high[1]) <<< 8) - 33'(gu_low[1]) + 33'sd8192;
    gu_sum[1] <= (33'(gu_high[2]) <<< 8) + 33'(gu_low[2]) + (33'(gu_high[3]) <<< 8) + 33'(gu_low[3]) + 33'sd8192;
  end

  logic signed [15:0] vold_q [2];
  logic signed [16:0] vbh_q [2];       // 32767 - v
  logic signed [16:0] vbl_q [2];       // -32768 - v

  always_ff @(posedge clk) begin
    logic [31:0] vo;
    vo = vspan[l_vo][i_vo];
    if (s_vo) begin
      for (int c = 0; c < 2; c++) begin
        vold_q[c] <= vo[16*c +: 16];
        vbh_q[c] <= 17'sd32767 - 17'(signed'(vo[16*c +: 16]));
        vbl_q[c] <= -17'sd32768 - 17'(signed'(vo[16*c +: 16]));
      end
    end
  end

  logic signed [16:0] dv_q [2];
  logic [31:0]        vnew;
  logic signed [16:0] dv [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [16:0] dr;
      logic               over;
      dr = 17'(signed'(gu_sum[c][29:14])) - 17'(vold_q[c]);
      over = gu_sum[c][32:29] != {4{gu_sum[c][32]}};
      if (over && !gu_sum[c][32]) begin
        vnew[16*c +: 16] = 16'h7FFF;
        dv[c] = vbh_q[c];
      end
      else if (over) begin
        vnew[16*c +: 16] = 16'h8000;
        dv[c] = vbl_q[c];
      end
      else begin
        vnew[16*c +: 16] = gu_sum[c][29:14];
        dv[c] = dr;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      dv_q[c] <= k_dv ? dv[c] : 17'sd0;
    end
  end

  // C * DV INTO THE OUTPUT ACCUMULATORS
  logic signed [29:0] cd_sum [4][2];

  function automatic logic signed [23:0] cd_low_half(logic [16:0] a, logic [11:0] b);
    return signed'(a) * signed'({1'b0, b[5:0]});
  endfunction

  function automatic logic signed [22:0] cd_high_half(logic [16:0] a, logic [11:0] b);
    return signed'(a) * signed'(b[11:6]);
  endfunction

  // Set m serves the accumulators q with q mod 4 = m, so its tap pair turns
  // with the first accumulator that its products reach. Even taps are wanted
  // in odd slot cycles, odd taps in even ones.
  for (genvar m = 0; m < 4; m++) begin : g_cdv
    logic signed [11:0] ci;
    logic signed [11:0] cq;

    always_ff @(posedge clk) begin
      logic [2:0] t;
      logic [2:0] base;
      logic [1:0] pair;
      t = 3'(frame[3:0] + 4'd2);
      base = 3'((4'(t) + 4'd1) >> 1);
      pair = 2'(3'(m) - base);
      ci <= frame[0] ? c_i[{pair, 1'b1}] : c_i[{pair, 1'b0}];
      cq <= frame[0] ? c_q[{pair, 1'b1}] : c_q[{pair, 1'b0}];
    end


    // Half products as in dpd_mul, with the complex sums in the second stage
    logic signed [23:0] low [4];       // ii, qq, iq, qi
    logic signed [22:0] high [4];

    always_ff @(posedge clk) begin
      low[0] <= cd_low_half(dv_q[0], ci);
      low[1] <= cd_low_half(dv_q[1], cq);
      low[2] <= cd_low_half(dv_q[1], ci);
      low[3] <= cd_low_half(dv_q[0], cq);
      high[0] <= cd_high_half(dv_q[0], ci);
      high[1] <= cd_high_half(dv_q[1], cq);
      high[2] <= cd_high_half(dv_q[1], ci);
      high[3] <= cd_high_half(dv_q[0], cq);
    end

    always_ff @(posedge clk) begin
      cd_sum[m][0] <= (30'(high[0]) <<< 6) + 30'(low[0]) - (30'(high[1]) <<< 6) - 30'(low[1]);
      cd_sum[m][1] <= (30'(high[2]) <<< 6) + 30'(low[2]) + (30'(high[3]) <<< 6) + 30'(low[3]);
    end
  end

  // ERROR UPDATE
  // Each accumulator is loaded with its old error, scaled and with the
  // rounding half, in the cycle before its first product, so the last product
  // gives the new error with no further sum. The old error holds still while
  // its products come in.
  logic signed [32:0] acc [8][2];     // at most seven products of 2^28 and the error
  logic signed [32:0] acc_next [8][2];
  logic [39:0] eu_val [8];

  function automatic logic [17:0] err_sat(logic signed [32:0] s);
    if (s[32:27] != {6{s[32]}}) return s[32] ? 18'h20000 : 18'h1FFFF;
    return s[27:10];
  endfunction

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int c = 0; c < 2; c++) begin
        acc_next[q][c] = acc[q][c] + 33'(cd_sum[q % 4][c]);
      end
      eu_val[q] = {espan[l_ac][q][39:36], err_sat(acc_next[q][1]), err_sat(acc_next[q][0])};
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (ac_hit[q]) begin
        acc[q] <= acc_next[q];
      end
      for (int l = 0; l < 2; l++) begin
        if (upd[l] && in_win(lcn[l], 17, 8) && 4'(lcn[l] - 5'd17) == ((q >= 4) ? 4'(2 * q - 7) : 4'd0)) begin
          for (int c = 0; c < 2; c++) begin
            acc[q][c] <= {{5{espan[l][q][18*c+17]}}, espan[l][q][18*c +: 18], 10'h200};
          end
        end
      end
    end
    if (ac_t0) begin
      e_out0 <= eu_wr[0] ? eu_val[0] : espan[l_ac][0];
    end
  end

  // b for the next update, from the errors as they finish
  // The products take errors 1, 2 and 3 at slot cycles 21, 23 and 24 and
  // errors 4 to 7 at 25, with the latched response. Their operands are loaded
  // a cycle ahead. Errors 3 to 7 are written by the same clock that loads
  // them, so the operands take them from the error update. The b stage follows
  // the frame alone, in the lead-in too.
  logic [35:0] b_e [4];
  logic [31:0] b_r [4];
  logic        b_lane;
  logic [3:0]  b_at;               // b cycle 20, 22, 23 or 24 of a slot
  logic [3:0]  b_sum;              // b cycle 23, 25 or 26, 27 or 28

  always_ff @(posedge clk) begin
    logic [3:0] c;
    c = frame[3:0] + 4'd1;
    b_lane <= !lcn[0][4];
    b_at <= {c == 4'd8, c == 4'd7, c == 4'd6, c == 4'd4};
    b_sum <= {c == 4'd12, c == 4'd11, c == 4'd9 || c == 4'd10, c == 4'd7};
  end

  always_ff @(posedge clk) begin
    if (b_at[0]) begin
      b_e[0] <= espan[b_lane][1][35:0];
      b_r[0] <= rl[b_lane][0];
      b_e[1] <= enext[b_lane][35:0];
      b_r[1] <= rl[b_lane][7];
    end
    if (b_at[1]) begin
      b_e[0] <= espan[b_lane][2][35:0];
      b_r[0] <= rl[b_lane][1];
    end
    if (b_at[2]) begin
      b_e[0] <= eu_wr[3] ? eu_val[3][35:0] : espan[b_lane][3][35:0];
      b_r[0] <= rl[b_lane][2];
    end
    if (b_at[3]) begin
      for (int i = 0; i < 4; i++) begin
        b_e[i] <= eu_wr[i+4] ? eu_val[i+4][35:0] : espan[b_lane][i+4][35:0];
        b_r[i] <= rl[b_lane][i+3];
      end
    end
  end

  logic signed [34:0] bp_i [4];
  logic signed [34:0] bp_q [4];

  function automatic logic signed [26:0] b_low_half(logic [17:0] a, logic [15:0] b);
    return signed'(a) * signed'({1'b0, b[7:0]});
  endfunction

  function automatic logic signed [25:0] b_high_half(logic [17:0] a, logic [15:0] b);
    return signed'(a) * signed'(b[15:8]);
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_bmul
    // Half products as in dpd_mul, with the complex sums in the second stage
    logic signed [26:0] low [4];       // ii, qq, iq, qi
    logic signed [25:0] high [4];

    always_ff @(posedge clk) begin
      low[0] <= b_low_half(b_e[i][17:0], b_r[i][15:0]);
      low[1] <= b_low_half(b_e[i][35:18], b_r[i][31:16]);
      low[2] <= b_low_half(b_e[i][35:18], b_r[i][15:0]);
      low[3] <= b_low_half(b_e[i][17:0], b_r[i][31:16]);
      high[0] <= b_high_half(b_e[i][17:0], b_r[i][15:0]);
      high[1] <= b_high_half(b_e[i][35:18], b_r[i][31:16]);
      high[2] <= b_high_half(b_e[i][35:18], b_r[i][15:0]);
      high[3] <= b_high_half(b_e[i][17:0], b_r[i][31:16]);
    end

    always_ff @(posedge clk) begin
      bp_i[i] <= (35'(high[0]) <<< 8) + 35'(low[0]) + (35'(high[1]) <<< 8) + 35'(low[1]);
      bp_q[i] <= (35'(high[2]) <<< 8) + 35'(low[2]) - (35'(high[3]) <<< 8) - 35'(low[3]);
    end
  end

  logic signed [39:0] b_part [2];
  logic signed [39:0] b_s1 [2];
  logic signed [39:0] b_s2 [2];
  logic signed [23:0] bt_q [2];

  function automatic logic [23:0] sat24_40(logic signed [39:0] a);
    if (a > 40'sd8388607) return 24'h7FFFFF;
    if (a < -40'sd8388608) return 24'h800000;
    return a[23:0];
  endfunction

  always_ff @(posedge clk) begin
    if (b_sum[0]) begin
      b_part[0] <= 40'(bp_i[0]) + 40'(bp_i[1]) + 40'sd2048;
      b_part[1] <= 40'(bp_q[0]) + 40'(bp_q[1]) + 40'sd2048;
    end
    if (b_sum[1]) begin
      b_part[0] <= b_part[0] + 40'(bp_i[0]);
      b_part[1] <= b_part[1] + 40'(bp_q[0]);
    end
    if (b_sum[2]) begin
      b_s1[0] <= 40'(bp_i[0]) + 40'(bp_i[1]);
      b_s1[1] <= 40'(bp_q[0]) + 40'(bp_q[1]);
      b_s2[0] <= 40'(bp_i[2]) + 40'(bp_i[3]);
      b_s2[1] <= 40'(bp_q[2]) + 40'(bp_q[3]);
    end
    if (b_sum[3]) begin
      bt_q[0] <= sat24_40((b_part[0] + b_s1[0] + b_s2[0]) >>> 12);
      bt_q[1] <= sat24_40((b_part[1] + b_s1[1] + b_s2[1]) >>> 12);
    end
  end

  // BT * R1, SHIFT, SATURATE
  logic signed [41:0] br_i;
  logic signed [41:0] br_q;
  logic signed [17:0] r1_op;
  logic [5:0]         qd_shift;      // shift of the response less one
  logic               qd_solvable;
  logic [1:0]         qd_we;

  // The reciprocal of lane B is wanted at frame 13, that of lane A at frame 29.
  always_ff @(posedge clk) begin
    r1_op <= {1'b0, rl_recip[frame == 5'd12]};
  end

  dpd_mul #(.A_BITS(24), .B_BITS(18)) u_br_i (.clk(clk), .a(bt_q[0]), .b(r1_op), .p(br_i));
  dpd_mul #(.A_BITS(24), .B_BITS(18)) u_br_q (.clk(clk), .a(bt_q[1]), .b(r1_op), .p(br_q));

  always_ff @(posedge clk) begin
    logic l;
    l = frame == 5'd14;
    qd_shift <= rl_shift[l] - 6'd1;
    qd_solvable <= rl_solvable[l];
    for (int m = 0; m < 2; m++) begin
      qd_we[m] <= eshift_on[m] && lcn[m] == 5'd31;
    end
  end

  // -rnd(p, s) is ((~p >>> (s - 1)) + 1) >>> 1, the last step is left to the clamp.
  function automatic logic [17:0] neg_shift(logic signed [41:0] p, logic [5:0] s1);
    logic signed [41:0] a;
    a = (~p) >>> s1;
    if (a > 42'sd131071) return 18'h1FFFF;
    if (a < -42'sd131072) return 18'h20000;
    return a[17:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (qd_we[l]) begin
        if (qd_solvable) begin
          qd[l][0] <= neg_shift(br_i, qd_shift);
          qd[l][1] <= neg_shift(br_q, qd_shift);
        end
        else begin
          qd[l][0] <= -18'sd1;
          qd[l][1] <= -18'sd1;
        end
      end
    end
  end

  // LANE SPANS
  logic        sp_u [2];
  logic        sp_v [2];
  logic        sp_en [2];
  logic        sp_sh [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      sp_u[l] <= upd[l] && lcn[l] == 5'd14;
      sp_v[l] <= upd[l] && lcn[l] == 5'd18;
      sp_en[l] <= upd[l] && lcn[l] == 5'd19;
      sp_sh[l] <= eshift_on[l] && lcn[l] == 5'd25;
    end
  end

  always_ff @(posedge clk) begin
    if (w_un) begin
      uspan[l_un][i_un] <= unew_q;
    end
    if (w_dv) begin
      vspan[l_dv][i_dv] <= vnew;
    end
    for (int l = 0; l < 2; l++) begin
      if (sp_u[l]) begin
        uspan[l][{j[l][1:0], 1'b0}] <= u_rdata[31:0];
        uspan[l][{j[l][1:0], 1'b1}] <= u_rdata[63:32];
      end
      if (sp_v[l]) begin
        vspan[l][{j[l][1:0], 1'b0}] <= v_rdata[31:0];
        vspan[l][{j[l][1:0], 1'b1}] <= v_rdata[63:32];
      end
      if (sp_en[l]) begin
        enext[l] <= e_rdata[39:0];
      end
      if (sp_sh[l]) begin
        for (int q = 0; q < 7; q++) begin
          espan[l][q] <= espan[l][q+1];
        end
        espan[l][7] <= enext[l];
      end
    end
    for (int q = 1; q < 8; q++) begin
      if (eu_wr[q]) begin
        espan[l_ac][q] <= eu_val[q];
      end
    end
    if (st_gnt && lead[sn_lane]) begin
      if (sn_row < 6'd4) begin
        uspan[sn_lane][{sn_row[1:0], 1'b0}] <= st_u[31:0];
        uspan[sn_lane][{sn_row[1:0], 1'b1}] <= st_u[63:32];
        vspan[sn_lane][{sn_row[1:0], 1'b0}] <= st_v[31:0];
        vspan[sn_lane][{sn_row[1:0], 1'b1}] <= st_v[63:32];
      end
      if (sn_row < 6'd7) begin
        espan[sn_lane][sn_row[2:0] + 3'd1] <= st_e;
      end
      if (sn_row == 6'd7) begin
        enext[sn_lane] <= st_e;
      end
    end
  end

  // FLAG PACKING
  logic [27:0] fcur [2];
  logic [2:0]  fpos [2];
  logic [2:0]  fword [2];
  logic [27:0] fhold [2][3];
  logic        fpend [2];
  logic [27:0] fpend_data [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (upd[l] && last_pass[l] && lc[l] == 5'd18 && j[l] >= 6'd8) begin
        if (j[l] == 6'd8) begin
          fcur[l][3:0] <= e_out0[39:36];
          fpos[l] <= 3'd1;
          fword[l] <= 3'd0;
        end
        else if (fpos[l] == 3'd6) begin
          fcur[l][27:24] <= e_out0[39:36];
          fpos[l] <= 3'd0;
          fword[l] <= fword[l] + 3'd1;
          for (int w = 0; w < 3; w++) begin
            if (fword[l][2] && fword[l][1:0] == 2'(w))
              fhold[l][w] <= {e_out0[39:36], fcur[l][23:0]};
          end
          if (!fword[l][2]) begin
            fpend[l] <= 1'b1;
            fpend_data[l] <= {e_out0[39:36], fcur[l][23:0]};
          end
        end
        else begin
          for (int p = 0; p < 6; p++) begin
            if (fpos[l] == 3'(p))
              fcur[l][4*p +: 4] <= e_out0[39:36];
          end
          fpos[l] <= fpos[l] + 3'd1;
        end
      end
      if (rst || lc[l] == 5'd21) begin
        fpend[l] <= 1'b0;
      end
    end
  end

  // flag words go out at slot cycles 20 to 23, decoded ahead
  logic        fw_last [2];        // last four words of the window
  logic [1:0]  fw_step [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic [4:0] c;
      c = lc[l] + 5'd1;
      fw_en[l] <= (fpend[l] && c == 5'd20) || (final_upd[l] && c >= 5'd20 && c <= 5'd23);
      fw_last[l] <= final_upd[l] && c >= 5'd20 && c <= 5'd23;
      fw_step[l] <= 2'(c - 5'd20);
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      fw_row[l] = {3'd0, fword[l] - 3'd1};
      fw_data[l] = fpend_data[l];
      if (fw_last[l]) begin
        fw_row[l] = 6'd60 + 6'(fw_step[l]);
        case (fw_step[l])
          2'd0: fw_data[l] = fhold[l][0];
          2'd1: fw_data[l] = fhold[l][1];
          2'd2: fw_data[l] = fhold[l][2];
          default: fw_data[l] = {espan[l][4][39:36], espan[l][3][39:36], espan[l][2][39:36], espan[l][1][39:36], fcur[l][11:0]};
        endcase
      end
    end
  end

endmodule
