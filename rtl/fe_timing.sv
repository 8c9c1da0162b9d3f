module fe_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        smp_valid,
  input  logic [1:0]  smp_chan,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [3:0]  chan_en,
  input  logic [6:0]  stf_thr,
  input  logic [7:0]  blank_thr,
  input  logic        fe_halt,
  input  logic [3:0]  fe_stop,
  output logic        fe_wr_valid,
  output logic [1:0]  fe_wr_chan,
  output logic [7:0]  fe_wr_addr,
  output logic [31:0] fe_wr_data,
  output logic        sym_valid,
  output logic [1:0]  sym_chan,
  output logic [11:0] sym_slot,
  output logic        sym_half,
  output logic [3:0]  blank_pulse,
  output logic [3:0]  fe_searching
);

  localparam logic [6:0] WARM_SAMPLES  = 7'd64;
  localparam logic [6:0] FULL_SAMPLES  = 7'd96;
  localparam logic [6:0] ARMED_RUN     = 7'd64;
  localparam logic [7:0] DETECT_OFFSET = 8'd13;
  localparam logic [7:0] WINDOW_FIRST  = 8'd24;
  localparam logic [7:0] WINDOW_LAST   = 8'd151;
  localparam logic [7:0] SLOT_LAST     = 8'd159;

  // per-channel state
  logic [16:0]       power_state  [4];
  logic [6:0]        seen_state   [4];
  logic signed [7:0] corr_state   [4];
  logic [6:0]        run_state    [4];
  logic [7:0]        offset_state [4];
  logic [11:0]       slot_state   [4];
  logic [7:0]        thr_state    [4];
  logic [2:0]        streak_state [4];
  logic [127:0]      sign_line    [4];
  logic [3:0]        tracking;
  logic [3:0]        restart;

  // a channel stopped, halted or disabled drops whatever it has in flight
  logic [3:0] drop;
  logic       accept;

  assign drop   = fe_stop | {4{fe_halt}} | ~chan_en;
  assign accept = smp_valid & ~drop[smp_chan];

  // stage a: sample and channel state
  logic        fresh;
  logic [11:0] abs_i;
  logic [11:0] abs_q;

  assign fresh = restart[smp_chan];
  assign abs_i = smp_i[11] ? 12'(-smp_i) : smp_i;
  assign abs_q = smp_q[11] ? 12'(-smp_q) : smp_q;

  logic              a_valid;
  logic              a_clk;
  logic [1:0]        a_chan;
  logic [11:0]       a_i;
  logic [11:0]       a_q;
  logic [12:0]       a_magnitude;
  logic [16:0]       a_power;
  logic [2:0]        a_streak;
  logic [6:0]        a_seen;
  logic signed [7:0] a_corr;
  logic [6:0]        a_run;
  logic              a_tracking;
  logic [7:0]        a_offset;
  logic [11:0]       a_slot;
  logic [7:0]        a_thr;
  logic [1:0]        a_sign_32;
  logic [1:0]        a_sign_64;

  clk_gate u_a_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_mode),
    .gclk    (a_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= accept;
    end
  end

  // blank_thr is taken when a search starts and at the first sample of every slot
  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_chan      <= '0;
      a_i         <= '0;
      a_q         <= '0;
      a_magnitude <= '0;
      a_power     <= '0;
      a_streak    <= '0;
      a_seen      <= '0;
      a_corr      <= '0;
      a_run       <= '0;
      a_tracking  <= 1'b0;
      a_offset    <= '0;
      a_slot      <= '0;
      a_thr       <= '0;
      a_sign_32   <= '0;
      a_sign_64   <= '0;
    end else begin
      a_chan      <= smp_chan;
      a_i         <= smp_i;
      a_q         <= smp_q;
      a_magnitude <= {1'b0, abs_i} + {1'b0, abs_q};
      a_power     <= fresh ? '0 : power_state[smp_chan];
      a_streak    <= fresh ? '0 : streak_state[smp_chan];
      a_seen      <= fresh ? '0 : seen_state[smp_chan];
      a_corr      <= fresh ? '0 : corr_state[smp_chan];
      a_run       <= fresh ? '0 : run_state[smp_chan];
      a_tracking  <= ~fresh & tracking[smp_chan];
      a_offset    <= offset_state[smp_chan];
      a_slot      <= slot_state[smp_chan];
      a_sign_32   <= sign_line[smp_chan][63:62];
      a_sign_64   <= sign_line[smp_chan][127:126];
      if (fresh || (tracking[smp_chan] && offset_state[smp_chan] == 8'd0)) begin
        a_thr <= blank_thr;
      end else begin
        a_thr <= thr_state[smp_chan];
      end
    end
  end

  // stage b: correlator step and blanking datapath
  logic              a_warm;
  logic [1:0]        a_sign;
  logic signed [2:0] corr_new;
  logic signed [2:0] corr_old;

  function automatic logic signed [2:0] sign_product(input logic [1:0] first, input logic [1:0] second);
    logic signed [2:0] real_part;
    real_part = (first[1] == second[1]) ? 3'sd1 : -3'sd1;
    real_part = real_part + ((first[0] == second[0]) ? 3'sd1 : -3'sd1);
    return real_part;
  endfunction

  assign a_warm   = a_seen >= WARM_SAMPLES;
  assign a_sign   = {a_i[11], a_q[11]};
  assign corr_new = a_warm ? sign_product(a_sign, a_sign_32) : 3'sd0;
  assign corr_old = (a_seen >= FULL_SAMPLES) ? sign_product(a_sign_32, a_sign_64) : 3'sd0;

  logic              b_valid;
  logic              b_clk;
  logic [1:0]        b_chan;
  logic [11:0]       b_i;
  logic [11:0]       b_q;
  logic [6:0]        b_seen;
  logic signed [7:0] b_corr;
  logic [6:0]        b_run;
  logic              b_tracking;
  logic [7:0]        b_offset;
  logic [11:0]       b_slot;
  logic [7:0]        b_thr;
  logic              blank;
  logic [16:0]       power_next;
  logic [2:0]        streak_next;

  fe_blank u_blank (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .load        (a_valid),
    .magnitude   (a_magnitude),
    .power       (a_power),
    .threshold   (a_thr),
    .warm        (a_warm),
    .streak      (a_streak),
    .blank       (blank),
    .power_next  (power_next),
    .streak_next (streak_next)
  );

  clk_gate u_b_gate (
    .clk     (clk),
    .en      (a_valid),
    .test_en (test_mode),
    .gclk    (b_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid & ~drop[a_chan];
    end
  end

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_chan     <= '0;
      b_i        <= '0;
      b_q        <= '0;
      b_seen     <= '0;
      b_corr     <= '0;
      b_run      <= '0;
      b_tracking <= 1'b0;
      b_offset   <= '0;
      b_slot     <= '0;
      b_thr      <= '0;
    end else begin
      b_chan     <= a_chan;
      b_i        <= a_i;
      b_q        <= a_q;
      b_seen     <= (a_seen >= FULL_SAMPLES) ? FULL_SAMPLES : a_seen + 7'd1;
      b_corr     <= a_corr + 8'(corr_new) - 8'(corr_old);
      b_run      <= a_run;
      b_tracking <= a_tracking;
      b_offset   <= a_offset;
      b_slot     <= a_slot;
      b_thr      <= a_thr;
    end
  end

  // stage c: detection, window position and write-back
  logic        write_back;
  logic        above;
  logic        armed;
  logic        detect;
  logic        store;
  logic        report;
  logic [6:0]  run_next;
  logic [7:0]  offset_next;
  logic [11:0] slot_next;
  logic [1:0]  b_sign;

  assign write_back = b_valid & ~drop[b_chan];
  assign above      = $signed({b_corr[7], b_corr}) >= $signed({2'b00, stf_thr});
  assign armed      = b_run == ARMED_RUN;
  assign detect     = ~b_tracking & armed & ~above;
  assign store      = b_tracking & (b_offset >= WINDOW_FIRST) & (b_offset <= WINDOW_LAST);
  assign report     = b_tracking & (b_offset == WINDOW_LAST);
  assign b_sign     = {b_i[11], b_q[11]};

  always_comb begin
    if (!above || detect) begin
      run_next = '0;
    end else if (armed) begin
      run_next = ARMED_RUN;
    end else begin
      run_next = b_run + 7'd1;
    end
  end

  always_comb begin
    if (detect) begin
      offset_next = DETECT_OFFSET;
      slot_next   = '0;
    end else if (b_offset == SLOT_LAST) begin
      offset_next = '0;
      slot_next   = b_slot + 12'd1;
    end else begin
      offset_next = b_offset + 8'd1;
      slot_next   = b_slot;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic bank_clk;
    logic bank_load;

    assign bank_load = write_back & (b_chan == 2'(c));

    clk_gate u_bank_gate (
      .clk     (clk),
      .en      (bank_load),
      .test_en (test_mode),
      .gclk    (bank_clk)
    );

    logic [16:0]       power;
    logic [2:0]        streak;
    logic [6:0]        seen;
    logic signed [7:0] corr;
    logic [6:0]        run;
    logic [7:0]        offset;
    logic [11:0]       slot;
    logic [7:0]        thr;
    logic [127:0]      line;

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        power  <= '0;
        streak <= '0;
        seen   <= '0;
        corr   <= '0;
        run    <= '0;
        offset <= '0;
        slot   <= '0;
        thr    <= '0;
        line   <= '0;
      end else begin
        power  <= power_next;
        streak <= streak_next;
        seen   <= b_seen;
        corr   <= b_corr;
        run    <= run_next;
        offset <= offset_next;
        slot   <= slot_next;
        thr    <= b_thr;
        line   <= {line[125:0], b_sign};
      end
    end

    assign power_state[c]  = power;
    assign streak_state[c] = streak;
    assign seen_state[c]   = seen;
    assign corr_state[c]   = corr;
    assign run_state[c]    = run;
    assign offset_state[c] = offset;
    assign slot_state[c]   = slot;
    assign thr_state[c]    = thr;
    assign sign_line[c]    = line;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tracking[c] <= 1'b0;
        restart[c]  <= 1'b1;
      end else begin
        if (drop[c]) begin
          tracking[c] <= 1'b0;
        end else if (bank_load && detect) begin
          tracking[c] <= 1'b1;
        end

        if (drop[c]) begin
          restart[c] <= 1'b1;
        end else if (accept && smp_chan == 2'(c)) begin
          restart[c] <= 1'b0;
        end
      end
    end
  end

  // outputs
  logic out_clk;

  clk_gate u_out_gate (
    .clk     (clk),
    .en      (write_back),
    .test_en (test_mode),
    .gclk    (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_wr_valid <= 1'b0;
      sym_valid   <= 1'b0;
      blank_pulse <= '0;
    end else begin
      fe_wr_valid <= write_back & store;
      sym_valid   <= write_back & report;
      blank_pulse <= (write_back & blank) ? 4'(1 << b_chan) : 4'd0;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_wr_chan <= '0;
      fe_wr_addr <= '0;
      fe_wr_data <= '0;
      sym_chan   <= '0;
      sym_slot   <= '0;
      sym_half   <= 1'b0;
    end else begin
      fe_wr_chan <= b_chan;
      fe_wr_addr <= {b_slot[0], 7'(b_offset - WINDOW_FIRST)};
      fe_wr_data <= blank ? 32'h8000_0000 : {2'b00, {3{b_i[11]}}, b_i, {3{b_q[11]}}, b_q};
      sym_chan   <= b_chan;
      sym_slot   <= b_slot;
      sym_half   <= b_slot[0];
    end
  end

  assign fe_searching = ~tracking;

endmodule
