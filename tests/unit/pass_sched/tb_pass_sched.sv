
module tb_pass_sched;

  parameter int ACS_UNITS = 32;

  localparam int MAX_EVENTS = 65536;
  localparam int MAX_EXPECT = 8192;
  localparam int BIST_CYCLES = 2000;
  localparam longint TIMEOUT = 64'd3000000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.759 clk = !clk;

  // stimulus and expectations
  logic [87:0] events [MAX_EVENTS];
  logic [11:0] expect_bytes [4][MAX_EXPECT];
  logic [31:0] config_word [1];
  string folder;
  int ready_percent;

  // dut ports
  logic fe_wr_valid;
  logic [1:0] fe_wr_chan;
  logic [7:0] fe_wr_addr;
  logic [31:0] fe_wr_data;
  logic sym_valid;
  logic [1:0] sym_chan;
  logic [11:0] sym_slot;
  logic sym_half;
  logic [3:0] chan_en;
  logic [3:0] option;
  logic [4:0] soft_shift;
  logic bist_req;
  logic dp_ready;
  logic [3:0] fe_stop;
  logic fe_halt;
  logic bist_ack;
  logic dp_valid;
  logic dp_sop;
  logic dp_last;
  logic [7:0] dp_data;
  logic [3:0] frame_ok;
  logic [3:0] hdr_err;

  logic smp_men [4];
  logic smp_wen [4];
  logic smp_ren [4];
  logic [7:0] smp_addr [4];
  logic [31:0] smp_din [4];
  logic [31:0] smp_dout [4];
  logic chn_men [4];
  logic chn_wen [4];
  logic chn_ren [4];
  logic [7:0] chn_addr [4];
  logic [31:0] chn_din [4];
  logic [31:0] chn_dout [4];
  logic d0a_men;
  logic d0a_wen;
  logic [7:0] d0a_addr;
  logic [31:0] d0a_din;
  logic d0b_men;
  logic d0b_ren;
  logic [7:0] d0b_addr;
  logic [31:0] d0b_dout;
  logic d1a_men;
  logic d1a_wen;
  logic [7:0] d1a_addr;
  logic [31:0] d1a_din;
  logic d1b_men;
  logic d1b_ren;
  logic [7:0] d1b_addr;
  logic [31:0] d1b_dout;
  logic s0_men;
  logic s0_wen;
  logic s0_ren;
  logic [7:0] s0_addr;
  logic [63:0] s0_din;
  logic [63:0] s0_dout;
  logic s1_men;
  logic s1_wen;
  logic s1_ren;
  logic [7:0] s1_addr;
  logic [63:0] s1_din;
  logic [63:0] s1_dout;

  pass_sched #(
    .ACS_UNITS(ACS_UNITS)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .fe_wr_valid(fe_wr_valid),
    .fe_wr_chan(fe_wr_chan),
    .fe_wr_addr(fe_wr_addr),
    .fe_wr_data(fe_wr_data),
    .sym_valid(sym_valid),
    .sym_chan(sym_chan),
    .sym_slot(sym_slot),
    .sym_half(sym_half),
    .chan_en(chan_en),
    .option(option),
    .soft_shift(soft_shift),
    .bist_req(bist_req),
    .dp_ready(dp_ready),
    .fe_stop(fe_stop),
    .fe_halt(fe_halt),
    .bist_ack(bist_ack),
    .dp_valid(dp_valid),
    .dp_sop(dp_sop),
    .dp_last(dp_last),
    .dp_data(dp_data),
    .frame_ok(frame_ok),
    .hdr_err(hdr_err),
    .smp0_men(smp_men[0]), .smp0_wen(smp_wen[0]), .smp0_ren(smp_ren[0]),
    .smp0_addr(smp_addr[0]), .smp0_din(smp_din[0]), .smp0_dout(smp_dout[0]),
    .smp1_men(smp_men[1]), .smp1_wen(smp_wen[1]), .smp1_ren(smp_ren[1]),
    .smp1_addr(smp_addr[1]), .smp1_din(smp_din[1]), .smp1_dout(smp_dout[1]),
    .smp2_men(smp_men[2]), .smp2_wen(smp_wen[2]), .smp2_ren(smp_ren[2]),
    .smp2_addr(smp_addr[2]), .smp2_din(smp_din[2]), .smp2_dout(smp_dout[2]),
    .smp3_men(smp_men[3]), .smp3_wen(smp_wen[3]), .smp3_ren(smp_ren[3]),
    .smp3_addr(smp_addr[3]), .smp3_din(smp_din[3]), .smp3_dout(smp_dout[3]),
    .chn0_men(chn_men[0]), .chn0_wen(chn_wen[0]), .chn0_ren(chn_ren[0]),
    .chn0_addr(chn_addr[0]), .chn0_din(chn_din[0]), .chn0_dout(chn_dout[0]),
    .chn1_men(chn_men[1]), .chn1_wen(chn_wen[1]), .chn1_ren(chn_ren[1]),
    .chn1_addr(chn_addr[1]), .chn1_din(chn_din[1]), .chn1_dout(chn_dout[1]),
    .chn2_men(chn_men[2]), .chn2_wen(chn_wen[2]), .chn2_ren(chn_ren[2]),
    .chn2_addr(chn_addr[2]), .chn2_din(chn_din[2]), .chn2_dout(chn_dout[2]),
    .chn3_men(chn_men[3]), .chn3_wen(chn_wen[3]), .chn3_ren(chn_ren[3]),
    .chn3_addr(chn_addr[3]), .chn3_din(chn_din[3]), .chn3_dout(chn_dout[3]),
    .d0a_men(d0a_men), .d0a_wen(d0a_wen), .d0a_addr(d0a_addr), .d0a_din(d0a_din),
    .d0b_men(d0b_men), .d0b_ren(d0b_ren), .d0b_addr(d0b_addr), .d0b_dout(d0b_dout),
    .d1a_men(d1a_men), .d1a_wen(d1a_wen), .d1a_addr(d1a_addr), .d1a_din(d1a_din),
    .d1b_men(d1b_men), .d1b_ren(d1b_ren), .d1b_addr(d1b_addr), .d1b_dout(d1b_dout),
    .s0_men(s0_men), .s0_wen(s0_wen), .s0_ren(s0_ren), .s0_addr(s0_addr), .s0_din(s0_din),
    .s0_dout(s0_dout),
    .s1_men(s1_men), .s1_wen(s1_wen), .s1_ren(s1_ren), .s1_addr(s1_addr), .s1_din(s1_din),
    .s1_dout(s1_dout)
  );

  // memories, two cycles from request to data
  for (genvar m = 0; m < 4; m++) begin : g_mem
    sram_model #(.WIDTH(32)) u_smp (
      .clk(clk), .men(smp_men[m]), .wen(smp_wen[m]), .ren(smp_ren[m]),
      .addr(smp_addr[m]), .din(smp_din[m]), .dout(smp_dout[m])
    );
    sram_model #(.WIDTH(32)) u_chn (
      .clk(clk), .men(chn_men[m]), .wen(chn_wen[m]), .ren(chn_ren[m]),
      .addr(chn_addr[m]), .din(chn_din[m]), .dout(chn_dout[m])
    );
  end

  sram2p_model u_dly0 (
    .clk(clk), .a_men(d0a_men), .a_wen(d0a_wen), .a_addr(d0a_addr), .a_din(d0a_din),
    .b_men(d0b_men), .b_ren(d0b_ren), .b_addr(d0b_addr), .b_dout(d0b_dout)
  );
  sram2p_model u_dly1 (
    .clk(clk), .a_men(d1a_men), .a_wen(d1a_wen), .a_addr(d1a_addr), .a_din(d1a_din),
    .b_men(d1b_men), .b_ren(d1b_ren), .b_addr(d1b_addr), .b_dout(d1b_dout)
  );
  sram_model #(.WIDTH(64)) u_surv0 (
    .clk(clk), .men(s0_men), .wen(s0_wen), .ren(s0_ren), .addr(s0_addr), .din(s0_din),
    .dout(s0_dout)
  );
  sram_model #(.WIDTH(64)) u_surv1 (
    .clk(clk), .men(s1_men), .wen(s1_wen), .ren(s1_ren), .addr(s1_addr), .din(s1_din),
    .dout(s1_dout)
  );

  // bench state
  longint cycle = 0;
  int errors = 0;
  int event_index = 0;
  logic events_done = 1'b0;
  logic [3:0] closed = 4'hf;
  int stops [4];
  int frames_ok [4];
  int header_errors [4];
  int expect_index [4];
  int expect_count [4];
  logic cut_open [4];
  logic skipping [4];
  logic [7:0] packet [4][64];
  int packet_length [4];
  logic [1:0] packet_chan;
  logic in_packet = 1'b0;
  longint report_cycle [4][4096];
  longint worst = 0;
  int worst_chan = 0;
  int worst_slot = 0;
  int symbols_measured = 0;
  logic [2:0] stage_before [4];
  logic bist_active = 1'b0;
  longint bist_release = 0;
  int acks = 0;
  int aborts [4];
  int cuts [4];
  logic limit_check;
  logic hold_check;

  function automatic bit is_abort(input int c);
    return packet_length[c] == 2 && packet[c][0] == 8'(8'h50 + c) && packet[c][1] == 8'h01;
  endfunction

  // compare one finished packet of channel c with the expected stream
  task automatic check_packet(input int c);
    int i;
    if (expect_index[c] < expect_count[c] && expect_bytes[c][expect_index[c]] == 12'h200) begin
      cut_open[c] = 1'b1;
      expect_index[c]++;
    end
    if (is_abort(c)) begin
      aborts[c]++;
      if (!cut_open[c]) begin
        $display("FAIL channel %0d: frame aborted packet outside a cut frame", c);
        errors++;
        return;
      end
      while (expect_index[c] < expect_count[c] && expect_bytes[c][expect_index[c]] != 12'h300) begin
        expect_index[c]++;
      end
      expect_index[c]++;
      cut_open[c] = 1'b0;
      return;
    end
    if (cut_open[c] && expect_bytes[c][expect_index[c]] != {4'b0001, packet[c][0]}) begin
      while (expect_index[c] < expect_count[c] && expect_bytes[c][expect_index[c]] != 12'h300) begin
        expect_index[c]++;
      end
      expect_index[c]++;
      cut_open[c] = 1'b0;
      cuts[c]++;
    end
    for (i = 0; i < packet_length[c]; i++) begin
      if (expect_index[c] >= expect_count[c] ||
          expect_bytes[c][expect_index[c]] != {3'b000, i == 0, packet[c][i]}) begin
        $display("FAIL channel %0d: packet byte %0d is %02x, expected %03x (entry %0d)", c, i,
                 packet[c][i], expect_bytes[c][expect_index[c]], expect_index[c]);
        errors++;
        return;
      end
      expect_index[c]++;
    end
    if (cut_open[c] && expect_bytes[c][expect_index[c]] == 12'h300) begin
      expect_index[c]++;
      cut_open[c] = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL no +vectors=folder");
      $finish;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    limit_check = !$test$plusargs("nolimit");
    hold_check = $test$plusargs("holds") != 0;
    for (int i = 0; i < MAX_EVENTS; i++) begin
      events[i] = '1;
    end
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/config.hex"}, config_word);
    for (int c = 0; c < 4; c++) begin
      automatic logic [11:0] stream [MAX_EXPECT];
      for (int i = 0; i < MAX_EXPECT; i++) begin
        stream[i] = 12'hfff;
      end
      $readmemh($sformatf("%s/expect%0d.hex", folder, c), stream);
      expect_count[c] = 0;
      while (stream[expect_count[c]] != 12'hfff) begin
        expect_bytes[c][expect_count[c]] = stream[expect_count[c]];
        expect_count[c]++;
      end
      expect_index[c] = 0;
      cut_open[c] = 1'b0;
      stops[c] = 0;
      frames_ok[c] = 0;
      header_errors[c] = 0;
      packet_length[c] = 0;
      aborts[c] = 0;
      cuts[c] = 0;
      stage_before[c] = '0;
    end
    option = config_word[0][3:0];
    soft_shift = config_word[0][8:4];
    chan_en = 4'hf;
    // reset falls after time 0 so that registers behind closed clock gates see it
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
  end

  // front end replay
  always @(posedge clk) begin
    automatic logic [31:0] at;
    automatic logic [3:0] kind;
    automatic int c;
    cycle <= cycle + 1;
    fe_wr_valid <= 1'b0;
    sym_valid <= 1'b0;
    dp_ready <= ($urandom_range(99) < ready_percent);

    if (fe_halt) begin
      closed <= 4'hf;
    end
    for (int i = 0; i < 4; i++) begin
      if (fe_stop[i]) begin
        closed[i] <= 1'b1;
        stops[i]++;
      end
      frames_ok[i] += int'(frame_ok[i]);
      header_errors[i] += int'(hdr_err[i]);
    end

    while (!events_done) begin
      at = events[event_index][87:56];
      kind = events[event_index][55:52];
      c = int'(events[event_index][51:48]);
      if (at == 32'hffffffff) begin
        events_done <= 1'b1;
        break;
      end
      if (at > cycle[31:0]) begin
        break;
      end
      if (kind == 4'd4) begin
        bist_req <= 1'b1;
        bist_active <= 1'b1;
      end else if (kind == 4'd5) begin
        chan_en <= events[event_index][3:0];
      end else if (!fe_halt && (kind == 4'd3 || !closed[c] && !fe_stop[c])) begin
        if (kind == 4'd3) begin
          closed[c] <= 1'b0;
        end
        if (kind == 4'd2) begin
          sym_valid <= 1'b1;
          sym_chan <= 2'(c);
          sym_slot <= events[event_index][43:32];
          sym_half <= events[event_index][44];
          report_cycle[c][events[event_index][43:32]] = cycle;
        end else begin
          fe_wr_valid <= 1'b1;
          fe_wr_chan <= 2'(c);
          fe_wr_addr <= events[event_index][39:32];
          fe_wr_data <= events[event_index][31:0];
        end
      end
      event_index++;
    end
  end

  initial begin
    bist_req = 1'b0;
    fe_wr_valid = 1'b0;
    sym_valid = 1'b0;
  end

  // bist: hold the request for a while after the acknowledge
  always @(posedge clk) begin
    if (bist_active && bist_ack) begin
      if (bist_release == 0) begin
        bist_release <= cycle + BIST_CYCLES;
        acks++;
        $display("bist request acknowledged at cycle %0d", cycle);
      end else if (cycle >= bist_release) begin
        bist_req <= 1'b0;
        bist_active <= 1'b0;
        bist_release <= 0;
      end
      if (!fe_halt) begin
        $display("FAIL front end not halted during the acknowledge");
        errors++;
      end
      for (int m = 0; m < 4; m++) begin
        if (smp_men[m] || chn_men[m]) begin
          $display("FAIL memory %0d enabled during the acknowledge", m);
          errors++;
        end
      end
      if (d0a_men || d0b_men || d1a_men || d1b_men || s0_men || s1_men) begin
        $display("FAIL delay line or survivor bank enabled during the acknowledge");
        errors++;
      end
    end
  end

  // packets from the datapath
  always @(posedge clk) begin
    if (rst_n && dp_valid && dp_ready) begin
      automatic int c;
      if (dp_sop) begin
        if (in_packet) begin
          $display("FAIL packet start inside a packet");
          errors++;
        end
        packet_chan = dp_data[1:0];
        packet_length[packet_chan] = 0;
      end
      c = int'(packet_chan);
      packet[c][packet_length[c]] = dp_data;
      packet_length[c]++;
      in_packet = !dp_last;
      if (dp_last) begin
        check_packet(c);
      end
    end
  end

  // symbol latency: slot report to the end of its third pass
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      automatic logic [2:0] now = 3'(u_dut.stage[c]);
      if (stage_before[c] != 3'd0 && now == 3'd0 && u_dut.slot[c] >= 12'd2 && !fe_halt) begin
        automatic longint latency = cycle - report_cycle[c][u_dut.slot[c]];
        symbols_measured++;
        if (latency > worst) begin
          worst = latency;
          worst_chan = c;
          worst_slot = int'(u_dut.slot[c]);
        end
      end
      stage_before[c] <= now;
    end
  end

  // third passes held at their snapshot step for the end metric bank
  int snapshot_holds;

  always @(posedge clk) begin
    if (rst_n && u_dut.u_vit.decode_run && u_dut.u_vit.branch_valid && u_dut.u_vit.position_ok && u_dut.u_vit.step_end &&
        u_dut.u_vit.snap_step && u_dut.u_vit.metric_state != 0) begin
      snapshot_holds++;
    end
  end

  // finish
  always @(posedge clk) begin
    automatic bit all_done = events_done && !bist_active;
    for (int c = 0; c < 4; c++) begin
      all_done = all_done && (expect_index[c] == expect_count[c]);
    end
    if (errors > 0) begin
      $display("FAIL %0d errors", errors);
      $finish;
    end
    if (all_done && !dp_valid) begin
      repeat (2000) @(posedge clk);
      for (int c = 0; c < 4; c++) begin
        $display("channel %0d: %0d packet bytes checked, %0d stops, %0d headers ok, %0d header errors, %0d aborted, %0d cut",
                 c, expect_count[c], stops[c], frames_ok[c], header_errors[c], aborts[c], cuts[c]);
      end
      $display("FIGURE symbol_cycles %0d (channel %0d slot %0d, %0d symbols, ACS_UNITS %0d)",
               worst, worst_chan, worst_slot, symbols_measured, ACS_UNITS);
      $display("snapshot holds %0d cycles", snapshot_holds);
      if (hold_check && snapshot_holds == 0) begin
        $display("FAIL no third pass was held at its snapshot step");
        errors++;
      end
      for (int c = 0; c < 4; c++) begin
        if (stops[c] != int'(config_word[0][16 + 4 * c +: 4])) begin
          $display("FAIL channel %0d: %0d front-end stops, expected %0d", c, stops[c],
                   config_word[0][16 + 4 * c +: 4]);
          errors++;
        end
      end
      if (errors > 0) begin
        $display("FAIL %0d errors", errors);
      end else if (dp_valid || u_dut.frame != 4'd0) begin
        $display("FAIL datapath not idle at the end");
      end else if (limit_check && worst > 15900) begin
        $display("FAIL symbol_cycles %0d over 15900", worst);
      end else begin
        $display("PASS");
      end
      $finish;
    end
    if (cycle > TIMEOUT) begin
      for (int c = 0; c < 4; c++) begin
        $display("channel %0d: expected entry %0d of %0d", c, expect_index[c], expect_count[c]);
      end
      $display("FAIL timeout at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
