module tb_vit_dec #(
  parameter int ACS_UNITS = 32
);

  localparam int MAX_JOBS = 1024;
  localparam int MAX_PAIRS = 131072;
  localparam int MAX_SAVES = 16384;
  localparam int TIMEOUT = 4000000;

  logic        clk;
  logic        rst_n;
  logic        job_valid;
  logic        job_ready;
  logic [8:0]  job_steps;
  logic [8:0]  job_tokens;
  logic [5:0]  job_discard;
  logic [5:0]  job_window;
  logic        job_zero_start;
  logic        job_snap_load;
  logic        job_snap_save;
  logic        job_tb_zero;
  logic        job_direct;
  logic        job_save;
  logic [1:0]  job_chan;
  logic [7:0]  job_tag;
  logic        soft_valid;
  logic        soft_ready;
  logic signed [4:0] soft_a;
  logic signed [4:0] soft_b;
  logic        bit_valid;
  logic        bit_ready;
  logic        bit_data;
  logic        bit_last;
  logic [7:0]  bit_tag;
  logic        release_space;
  logic        release_valid;
  logic        release_data;
  logic [8:0]  release_index;
  logic        release_last;
  logic [7:0]  release_tag;
  logic        state_valid;
  logic [5:0]  state_value;
  logic        state_empty;
  logic [7:0]  state_tag;
  logic        cm_req;
  logic        cm_we;
  logic [1:0]  cm_chan;
  logic [7:0]  cm_addr;
  logic [31:0] cm_wdata;
  logic        cm_gnt;
  logic        cm_rvalid;
  logic [31:0] cm_rdata;
  logic        s0_men;
  logic        s0_wen;
  logic        s0_ren;
  logic [7:0]  s0_addr;
  logic [63:0] s0_din;
  logic [63:0] s0_dout;
  logic        s1_men;
  logic        s1_wen;
  logic        s1_ren;
  logic [7:0]  s1_addr;
  logic [63:0] s1_din;
  logic [63:0] s1_dout;
  logic        busy;

  vit_dec #(
    .ACS_UNITS(ACS_UNITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_steps(job_steps),
    .job_tokens(job_tokens),
    .job_discard(job_discard),
    .job_window(job_window),
    .job_zero_start(job_zero_start),
    .job_snap_load(job_snap_load),
    .job_snap_save(job_snap_save),
    .job_tb_zero(job_tb_zero),
    .job_direct(job_direct),
    .job_save(job_save),
    .job_chan(job_chan),
    .job_tag(job_tag),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_a(soft_a),
    .soft_b(soft_b),
    .bit_valid(bit_valid),
    .bit_ready(bit_ready),
    .bit_data(bit_data),
    .bit_last(bit_last),
    .bit_tag(bit_tag),
    .release_space(release_space),
    .release_valid(release_valid),
    .release_data(release_data),
    .release_index(release_index),
    .release_last(release_last),
    .release_tag(release_tag),
    .state_valid(state_valid),
    .state_value(state_value),
    .state_empty(state_empty),
    .state_tag(state_tag),
    .cm_req(cm_req),
    .cm_we(cm_we),
    .cm_chan(cm_chan),
    .cm_addr(cm_addr),
    .cm_wdata(cm_wdata),
    .cm_gnt(cm_gnt),
    .cm_rvalid(cm_rvalid),
    .cm_rdata(cm_rdata),
    .s0_men(s0_men),
    .s0_wen(s0_wen),
    .s0_ren(s0_ren),
    .s0_addr(s0_addr),
    .s0_din(s0_din),
    .s0_dout(s0_dout),
    .s1_men(s1_men),
    .s1_wen(s1_wen),
    .s1_ren(s1_ren),
    .s1_addr(s1_addr),
    .s1_din(s1_din),
    .s1_dout(s1_dout),
    .busy(busy)
  );

  survivor_ram_model u_surv0 (
    .clk(clk),
    .men(s0_men),
    .wen(s0_wen),
    .ren(s0_ren),
    .addr(s0_addr),
    .din(s0_din),
    .dout(s0_dout)
  );

  survivor_ram_model u_surv1 (
    .clk(clk),
    .men(s1_men),
    .wen(s1_wen),
    .ren(s1_ren),
    .addr(s1_addr),
    .din(s1_din),
    .dout(s1_dout)
  );

  // vectors
  string       folder;
  bit          stall;
  bit          corrupt;
  logic [31:0] sizes [6];
  logic [47:0] jobs [MAX_JOBS];
  logic [11:0] pairs [MAX_PAIRS];
  logic [11:0] bits [MAX_PAIRS];
  logic [19:0] releases [MAX_PAIRS];
  logic [15:0] states [MAX_JOBS];
  logic [43:0] saves [MAX_SAVES];
  logic [31:0] memory [176];
  int          job_count;
  int          pair_count;
  int          bit_count;
  int          save_count;
  int          release_count;
  int          state_count;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "FAIL: no +vectors=<folder>");
    stall = $test$plusargs("stall") != 0;
    corrupt = $test$plusargs("corrupt") != 0;
    $readmemh({folder, "/sizes.hex"}, sizes);
    job_count = int'(sizes[0]);
    pair_count = int'(sizes[1]);
    bit_count = int'(sizes[2]);
    save_count = int'(sizes[3]);
    release_count = int'(sizes[4]);
    state_count = int'(sizes[5]);
    if (job_count == 0 || job_count > MAX_JOBS || pair_count > MAX_PAIRS || save_count > MAX_SAVES || state_count != job_count)
      $fatal(1, "FAIL: bad vector sizes");
    $readmemh({folder, "/jobs.hex"}, jobs, 0, job_count - 1);
    $readmemh({folder, "/soft.hex"}, pairs, 0, pair_count - 1);
    $readmemh({folder, "/bits.hex"}, bits, 0, bit_count - 1);
    if (release_count > 0)
      $readmemh({folder, "/release.hex"}, releases, 0, release_count - 1);
    $readmemh({folder, "/states.hex"}, states, 0, state_count - 1);
    if (save_count > 0)
      $readmemh({folder, "/saves.hex"}, saves, 0, save_count - 1);
    $readmemh({folder, "/memory.hex"}, memory);
    if (corrupt) begin
      bits[bit_count / 2] = bits[bit_count / 2] ^ 12'd1;
      releases[release_count / 2] = releases[release_count / 2] ^ 20'd1;
    end
  end

  // clock and reset
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  int cycle;
  int errors;

  always @(posedge clk)
    cycle <= cycle + 1;

  // random pauses, mostly short with some long ones
  function automatic int pause(input int long_odds, input int long_max);
    if (!stall)
      return 0;
    if (($urandom % long_odds) == 0)
      return int'($urandom % long_max);
    return (($urandom % 4) == 0) ? int'($urandom % 3) : 0;
  endfunction

  // job source
  int job_next;
  int job_wait;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_next <= 0;
      job_wait <= 0;
    end else if (!job_valid || job_ready) begin
      if (job_next < job_count && job_wait == 0) begin
        job_valid <= 1'b1;
        job_steps <= jobs[job_next][8:0];
        job_tokens <= jobs[job_next][17:9];
        job_discard <= jobs[job_next][23:18];
        job_window <= jobs[job_next][29:24];
        job_zero_start <= jobs[job_next][30];
        job_snap_load <= jobs[job_next][31];
        job_snap_save <= jobs[job_next][32];
        job_tb_zero <= jobs[job_next][33];
        job_direct <= jobs[job_next][34];
        job_save <= jobs[job_next][35];
        job_chan <= jobs[job_next][37:36];
        job_tag <= jobs[job_next][45:38];
        job_next <= job_next + 1;
        job_wait <= pause(5, 1500);
      end else begin
        job_valid <= 1'b0;
        if (job_wait != 0)
          job_wait <= job_wait - 1;
      end
    end
  end

  // soft pair source
  int pair_next;
  int pair_wait;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      pair_next <= 0;
      pair_wait <= 0;
    end else if (!soft_valid || soft_ready) begin
      if (pair_next < pair_count && pair_wait == 0) begin
        soft_valid <= 1'b1;
        soft_a <= pairs[pair_next][4:0];
        soft_b <= pairs[pair_next][9:5];
        pair_next <= pair_next + 1;
        pair_wait <= pause(300, 200);
      end else begin
        soft_valid <= 1'b0;
        soft_a <= 5'bx;
        soft_b <= 5'bx;
        if (pair_wait != 0)
          pair_wait <= pair_wait - 1;
      end
    end
  end

  // decoded bit sink
  int bit_index;
  int ready_wait;
  int last_cycle [256];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_ready <= 1'b0;
      bit_index <= 0;
      ready_wait <= 0;
    end else begin
      if (bit_valid & bit_ready) begin
        if (bit_index >= bit_count) begin
          $error("extra decoded bit");
          errors++;
        end else if ({bit_tag, bit_last, bit_data} != bits[bit_index][9:0]) begin
          $error("bit %0d: got tag %0d last %0d data %0d, expected tag %0d last %0d data %0d", bit_index,
                 bit_tag, bit_last, bit_data, bits[bit_index][9:2], bits[bit_index][1], bits[bit_index][0]);
          errors++;
        end
        bit_index <= bit_index + 1;
        if (bit_last)
          last_cycle[bit_tag] = cycle;
      end
      if (ready_wait != 0) begin
        bit_ready <= 1'b0;
        ready_wait <= ready_wait - 1;
      end else begin
        bit_ready <= 1'b1;
        ready_wait <= pause(400, 500);
      end
    end
  end

  // Released bits stand in for the packet unit: a bit that ends a word fills the held word, which
  // leaves for the memory after a random wait. The traceback must not end a word while it is held.
  int release_index_next;
  int state_index;
  int hold_wait;
  bit hold_valid;
  int held_words;

  assign release_space = ~hold_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_index_next <= 0;
      state_index <= 0;
      hold_valid <= 1'b0;
      hold_wait <= 0;
      held_words <= 0;
    end else begin
      if (hold_valid) begin
        if (hold_wait == 0)
          hold_valid <= 1'b0;
        else
          hold_wait <= hold_wait - 1;
      end
      if (release_valid) begin
        if (release_index_next >= release_count) begin
          $error("extra released bit");
          errors++;
        end else if ({release_tag, release_last, release_index, release_data} != releases[release_index_next][18:0]) begin
          $error("released bit %0d: got tag %0d last %0d index %0d data %0d, expected tag %0d last %0d index %0d data %0d",
                 release_index_next, release_tag, release_last, release_index, release_data, releases[release_index_next][18:11],
                 releases[release_index_next][10], releases[release_index_next][9:1], releases[release_index_next][0]);
          errors++;
        end
        release_index_next <= release_index_next + 1;
        if (release_last)
          last_cycle[release_tag] = cycle;
        if (release_index[4:0] == 5'd0) begin
          if (hold_valid && hold_wait != 0) begin
            $error("released bit %0d ends a word while the word before it is held", release_index_next);
            errors++;
          end
          hold_valid <= 1'b1;
          hold_wait <= pause(4, 80);
          held_words <= held_words + 1;
        end
      end
      if (state_valid) begin
        if (state_index >= state_count) begin
          $error("extra start state");
          errors++;
        end else if ({state_tag, state_empty, state_value} != states[state_index][14:0]) begin
          $error("start state %0d: got tag %0d empty %0d state %0d, expected tag %0d empty %0d state %0d", state_index,
                 state_tag, state_empty, state_value, states[state_index][14:7], states[state_index][6], states[state_index][5:0]);
          errors++;
        end
        state_index <= state_index + 1;
        if (state_empty)
          last_cycle[state_tag] = cycle;
      end
    end
  end

  // channel memory behind an arbiter that delays grants
  logic [31:0] channel_memory [4][44];
  logic        read_stage;
  logic [31:0] read_data;
  int          save_index;
  int          load_words;
  int          grant_wait;

  initial begin
    @(posedge rst_n);
    for (int c = 0; c < 4; c++)
      for (int w = 0; w < 44; w++)
        channel_memory[c][w] = memory[44 * c + w];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_gnt <= 1'b0;
      cm_rvalid <= 1'b0;
      read_stage <= 1'b0;
      save_index <= 0;
      load_words <= 0;
      grant_wait <= 0;
    end else begin
      read_stage <= 1'b0;
      if (cm_req & cm_gnt) begin
        if (cm_addr < 8'd200 || cm_addr > 8'd243) begin
          $error("channel memory access outside the metric words: %0d", cm_addr);
          errors++;
        end else if (cm_we) begin
          if (save_index >= save_count) begin
            $error("unexpected metric save");
            errors++;
          end else if ({cm_chan, cm_addr, cm_wdata} != {saves[save_index][41:40], saves[save_index][39:32], saves[save_index][31:0]}) begin
            $error("save %0d: got chan %0d word %0d data %h, expected chan %0d word %0d data %h", save_index,
                   cm_chan, cm_addr, cm_wdata, saves[save_index][41:40], saves[save_index][39:32], saves[save_index][31:0]);
            errors++;
          end
          channel_memory[cm_chan][6'(cm_addr - 8'd200)] <= cm_wdata;
          save_index <= save_index + 1;
        end else begin
          read_stage <= 1'b1;
          read_data <= channel_memory[cm_chan][6'(cm_addr - 8'd200)];
          load_words <= load_words + 1;
        end
      end
      cm_rvalid <= read_stage;
      cm_rdata <= read_stage ? read_data : {$urandom};
      if (grant_wait != 0) begin
        cm_gnt <= 1'b0;
        grant_wait <= grant_wait - 1;
      end else begin
        cm_gnt <= 1'b1;
        grant_wait <= pause(60, 300);
      end
    end
  end

  // activity counters
  int overlap_cycles;
  int held_writes;
  int start_kinds [6];
  int ring_stalls;
  int buffer_stalls;
  int idle_cycles;
  int start_cycle [MAX_JOBS];
  int starts;
  int snapshot_holds;
  int space_stalls;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((s0_ren | s1_ren) & (s0_wen | s1_wen))
        overlap_cycles <= overlap_cycles + 1;
      if (|dut.write_pending)
        held_writes <= held_writes + 1;
      if (dut.job_start)
        start_kinds[(dut.merge_start ? 3 : 0) + (dut.next_zero ? 0 : dut.next_bypass ? 2 : 1)]++;
      if (dut.decode_run & dut.branch_valid & ~dut.position_ok)
        ring_stalls <= ring_stalls + 1;
      if ((dut.u_traceback.phase == 3) & ~dut.u_traceback.admit & ~dut.u_traceback.trace_direct)
        buffer_stalls <= buffer_stalls + 1;
      if (dut.job_start) begin
        start_cycle[starts] = cycle;
        starts <= starts + 1;
      end
      if (dut.decode_run & dut.branch_valid & dut.position_ok & dut.step_end & dut.snap_step & (dut.metric_state != 0))
        snapshot_holds <= snapshot_holds + 1;
      if ((dut.u_traceback.phase == 3) & ~dut.u_traceback.admit & dut.u_traceback.trace_direct)
        space_stalls <= space_stalls + 1;
      if (~busy & (s0_men | s1_men | cm_req)) begin
        $error("memory request while idle");
        errors++;
      end
    end
  end

  // assertion check: hold the traceback on both banks for a few cycles
  initial begin
    if ($test$plusargs("force_clash")) begin
      repeat (2000) @(posedge clk);
      wait (dut.step_fire);
      #1 force dut.bank_read = 2'b11;
      repeat (4) @(posedge clk);
      #1 release dut.bank_read;
    end
  end

  // end of run
  initial begin
    wait (rst_n);
    while (cycle < TIMEOUT && !(bit_index >= bit_count && save_index >= save_count && release_index_next >= release_count &&
                                state_index >= state_count && !busy))
      @(posedge clk);
    repeat (50) @(posedge clk);
    if (cycle >= TIMEOUT) begin
      $error("time-out with %0d of %0d bits, %0d of %0d released bits, %0d of %0d start states and %0d of %0d saved words",
             bit_index, bit_count, release_index_next, release_count, state_index, state_count, save_index, save_count);
      errors++;
    end
    if (busy | s0_men | s1_men | cm_req) begin
      $error("decoder not idle at the end");
      errors++;
    end
    if (u_surv0.errors + u_surv1.errors != 0)
      errors++;
    $display("ACS_UNITS %0d: %0d jobs, %0d forward bits, %0d released bits, %0d saved words, %0d loaded words, %0d cycles",
             ACS_UNITS, state_index, bit_index, release_index_next, save_index, load_words, cycle);
    $display("snapshot holds %0d cycles, held packet words %0d, traceback waits for the packet word %0d cycles",
             snapshot_holds, held_words, space_stalls);
    $display("traceback read beside a decode write: %0d cycles, held writes %0d, ring stalls %0d, buffer stalls %0d",
             overlap_cycles, held_writes, ring_stalls, buffer_stalls);
    $display("starts from zero, loaded and bypassed metrics: %0d %0d %0d when idle, %0d %0d %0d at the end of a job",
             start_kinds[0], start_kinds[1], start_kinds[2], start_kinds[3], start_kinds[4], start_kinds[5]);
    if (stall && (overlap_cycles == 0 || held_writes == 0 || snapshot_holds == 0 || space_stalls == 0 ||
                  start_kinds[0] * start_kinds[1] * start_kinds[2] * start_kinds[3] * start_kinds[4] * start_kinds[5] == 0)) begin
      $error("stress run missed a case");
      errors++;
    end
    if (!stall && starts > 2) begin
      for (int j = 1; j < starts && j < 256; j++)
        $display("job %0d, %0d steps: start after %0d cycles, last bit %0d cycles after its start", j, jobs[j][8:0],
                 start_cycle[j] - start_cycle[j - 1], last_cycle[j] - start_cycle[j]);
      $display("ACS_UNITS %0d: %0d cycles per job in steady state", ACS_UNITS,
               (start_cycle[starts - 1] - start_cycle[1]) / (starts - 2));
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
