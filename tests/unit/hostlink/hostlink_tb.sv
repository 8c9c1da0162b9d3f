`timescale 1ps/1ps

module hostlink_tb;

  localparam time CORE_HALF = 3759;
  localparam time HOST_HALF = 20000;
  localparam time DRIVE     = 2000;

  logic clk = 1'b0;
  logic host_clk = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #7300;
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

  // resets as the core builds them
  logic core_pad_n = 1'b0;
  logic host_pad_n = 1'b0;
  logic rst_n;
  logic host_rst_n;

  rst_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (core_pad_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  rst_sync u_host_rst (
    .clk       (host_clk),
    .rst_n_in  (host_pad_n),
    .test_mode (1'b0),
    .rst_n_out (host_rst_n)
  );

  // dut
  logic        rx_valid = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        rx_ready;
  logic        tx_valid;
  logic        tx_sop;
  logic [7:0]  tx_data;
  logic        mbist_done;
  logic        mbist_pass;
  logic        fifo_cmd_valid;
  logic        fifo_cmd_ready;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_op;
  logic [7:0]  cmd_addr;
  logic [15:0] cmd_data;
  logic        hold_cmds = 1'b0;
  logic        rd_valid;
  logic        rd_sop;
  logic        rd_last;
  logic [7:0]  rd_data;
  logic        rd_ready;
  logic        dp_valid;
  logic        dp_sop;
  logic        dp_last;
  logic [7:0]  dp_data;
  logic        dp_ready;
  logic        br_valid;
  logic        br_sop;
  logic        br_last;
  logic [7:0]  br_data;
  logic        br_ready;
  logic        bist_done = 1'b0;
  logic        bist_pass = 1'b0;
  logic        host_up_pulse;
  logic        host_in_reset;
  logic [3:0]  chan_en;
  logic [3:0]  option;
  logic [7:0]  blank_thr;
  logic [6:0]  stf_thr;
  logic [4:0]  soft_shift;
  logic        bist_start;
  logic [13:0] bist_status = '0;
  logic [3:0]  frame_ok = '0;
  logic [3:0]  hdr_err = '0;
  logic [3:0]  blank_pulse = '0;

  host_rx u_rx (
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .test_mode     (1'b0),
    .host_rx_valid (rx_valid),
    .host_rx_data  (rx_data),
    .host_rx_ready (rx_ready),
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (fifo_cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data),
    .cmd_ready     (fifo_cmd_ready)
  );

  // the bench can stall the command path to fill the receive fifo
  assign cmd_valid      = fifo_cmd_valid & ~hold_cmds;
  assign fifo_cmd_ready = cmd_ready & ~hold_cmds;

  cfg_regs u_cfg (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .rd_valid    (rd_valid),
    .rd_sop      (rd_sop),
    .rd_last     (rd_last),
    .rd_data     (rd_data),
    .rd_ready    (rd_ready),
    .chan_en     (chan_en),
    .option      (option),
    .blank_thr   (blank_thr),
    .stf_thr     (stf_thr),
    .soft_shift  (soft_shift),
    .bist_start  (bist_start),
    .bist_status (bist_status),
    .frame_ok    (frame_ok),
    .hdr_err     (hdr_err),
    .blank_pulse (blank_pulse)
  );

  host_tx u_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .dp_valid      (dp_valid),
    .dp_sop        (dp_sop),
    .dp_last       (dp_last),
    .dp_data       (dp_data),
    .dp_ready      (dp_ready),
    .rd_valid      (rd_valid),
    .rd_sop        (rd_sop),
    .rd_last       (rd_last),
    .rd_data       (rd_data),
    .rd_ready      (rd_ready),
    .br_valid      (br_valid),
    .br_sop        (br_sop),
    .br_last       (br_last),
    .br_data       (br_data),
    .br_ready      (br_ready),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .host_up_pulse (host_up_pulse),
    .host_in_reset (host_in_reset),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .host_tx_valid (tx_valid),
    .host_tx_sop   (tx_sop),
    .host_tx_data  (tx_data),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // register model, updated in execution order
  logic [15:0] model [256];
  int          frames_count [4];
  int          errors_count [4];
  int          blanked_count [4];
  int          bist_starts = 0;

  function automatic void reset_model();
    for (int a = 0; a < 256; a++) begin
      model[a] = 16'h0000;
    end
    model[8'h00] = 16'h0FD4;
    model[8'h03] = 16'h0018;
    model[8'h04] = 16'h0028;
    model[8'h05] = 16'h0012;
    for (int c = 0; c < 4; c++) begin
      frames_count[c] = 0;
      errors_count[c] = 0;
      blanked_count[c] = 0;
    end
  endfunction

  function automatic logic [15:0] model_read(input logic [7:0] addr);
    if (addr == 8'h08) return {2'b00, bist_status};
    if (addr >= 8'h10 && addr <= 8'h13) return 16'(frames_count[addr[1:0]]);
    if (addr >= 8'h14 && addr <= 8'h17) return 16'(errors_count[addr[1:0]]);
    if (addr >= 8'h18 && addr <= 8'h1B) return 16'(blanked_count[addr[1:0]]);
    return model[addr];
  endfunction

  function automatic void model_write(input logic [7:0] addr, input logic [15:0] data);
    case (addr)
      8'h01: model[addr] = data & 16'h000F;
      8'h02: model[addr] = data & 16'h000F;
      8'h03: model[addr] = data & 16'h00FF;
      8'h04: model[addr] = data & 16'h007F;
      8'h05: model[addr] = data & 16'h001F;
      default: ;
    endcase
  endfunction

  // commands expected at the core, and read replies expected at the host
  logic [25:0] expected_cmds [$];
  logic [23:0] expected_replies [$];
  int          cmds_executed = 0;

  always @(posedge clk) begin
    if (rst_n && cmd_valid && cmd_ready) begin
      if (expected_cmds.size() == 0) begin
        fail($sformatf("unexpected command %h", {cmd_op, cmd_addr, cmd_data}));
      end else begin
        logic [25:0] want;
        want = expected_cmds.pop_front();
        if (want != {cmd_op, cmd_addr, cmd_data}) begin
          fail($sformatf("command %h expected %h", {cmd_op, cmd_addr, cmd_data}, want));
        end
      end
      case (cmd_op)
        2'd1: model_write(cmd_addr, cmd_data);
        2'd2: expected_replies.push_back({cmd_addr, model_read(cmd_addr)});
        2'd3: if (!bist_status[13]) bist_starts++;
        default: fail("command with op 0");
      endcase
      cmds_executed++;
    end
  end

  int bist_pulses = 0;

  always @(posedge clk) begin
    if (bist_start) begin
      bist_pulses++;
    end
  end

  // configuration outputs follow the model
  always @(posedge clk) begin
    if (rst_n && !cmd_valid) begin
      if ({chan_en, option, blank_thr, stf_thr, soft_shift} !=
          {model[1][3:0], model[2][3:0], model[3][7:0], model[4][6:0], model[5][4:0]}) begin
        fail("configuration outputs differ from the register model");
      end
    end
  end

  // mbist_done must fall while the core is down
  bit done_low_seen = 1'b0;

  always @(posedge host_clk) begin
    if (host_rst_n && !mbist_done) begin
      done_low_seen = 1'b1;
    end
  end

  // with the toggle at rest the reset itself sends no change
  task automatic rest_flag_toggle();
    if (u_tx.flag_req) set_flags(bist_done, ~bist_pass);
  endtask

  task automatic expect_done_dropped();
    if (!done_low_seen) fail("mbist_done stayed high over a core reset");
    done_low_seen = 1'b0;
  endtask

  // host transmit monitor
  logic [7:0] packet [$];
  int         packet_length = 0;
  bit         cut_allowed = 1'b0;
  bit         first_after_reset = 1'b0;
  int         reports_seen = 0;
  int         dp_seen = 0;
  int         dp_last_seq = -1;
  int         dp_gaps = 0;
  int         replies_seen = 0;
  int         truncated = 0;

  function automatic int expected_length(input logic [7:0] first, input int count);
    if (first == 8'h60) return 4;
    if (first == 8'h70) return 51;
    if (first == 8'h13) return (count >= 3) ? 3 + int'(packet[2]) : 3;
    return 1;
  endfunction

  function automatic void finish_packet();
    case (packet[0])
      8'h60: begin
        if (expected_replies.size() == 0) begin
          fail("unexpected read reply");
        end else begin
          logic [23:0] want;
          want = expected_replies.pop_front();
          if ({packet[1], packet[2], packet[3]} != want) begin
            fail($sformatf("read reply %h expected %h", {packet[1], packet[2], packet[3]}, want));
          end
        end
        replies_seen++;
      end
      8'h70: begin
        for (int k = 0; k < 51; k++) begin
          if (packet[k] != report_byte(k)) begin
            fail($sformatf("report byte %0d is %h", k, packet[k]));
          end
        end
        reports_seen++;
      end
      8'h13: begin
        for (int k = 0; k < int'(packet[2]); k++) begin
          if (packet[3 + k] != 8'(int'(packet[1]) + 3 * k)) begin
            fail($sformatf("datapath packet %0d byte %0d", packet[1], k));
          end
        end
        if (dp_last_seq >= 0 && int'(packet[1]) != ((dp_last_seq + 1) & 255)) begin
          dp_gaps++;
        end
        dp_last_seq = int'(packet[1]);
        dp_seen++;
      end
      default: fail($sformatf("unknown packet type %h", packet[0]));
    endcase
  endfunction

  function automatic logic [7:0] report_byte(input int k);
    if (k == 0) return 8'h70;
    if (k == 1) return 8'h0A;
    if (k == 2) return 8'h5C;
    return 8'(8'h30 + 5 * k);
  endfunction

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      packet.delete();
      first_after_reset <= 1'b1;
      if (tx_valid || tx_sop || tx_data != 0 || rx_ready || mbist_done || mbist_pass) begin
        fail("host outputs not low in host reset");
      end
    end else if (tx_valid) begin
      first_after_reset <= 1'b0;
      if (first_after_reset && !tx_sop) begin
        fail("first byte after a host reset without sop");
      end
      if (tx_sop) begin
        if (packet.size() != 0) begin
          if (cut_allowed) begin
            truncated++;
          end else begin
            fail($sformatf("packet %h cut after %0d bytes", packet[0], packet.size()));
          end
          packet.delete();
        end
        cut_allowed = 1'b0;
      end else if (packet.size() == 0) begin
        fail($sformatf("byte %h outside a packet", tx_data));
      end
      if (tx_sop || packet.size() != 0) begin
        packet.push_back(tx_data);
        if (packet.size() == expected_length(packet[0], packet.size())) begin
          finish_packet();
          packet.delete();
        end
      end
    end
  end

  // datapath source: packets 0x13, seq, length, payload, with gaps
  int  dp_seq = 0;
  int  dp_index = 0;
  bit  dp_busy = 1'b0;
  bit  dp_gap = 1'b0;
  bit  dp_enable = 1'b0;
  bit  dp_slow = 1'b0;
  bit  dp_skip_sop = 1'b0;

  function automatic int dp_length(input int seq);
    return 3 + 4 + (seq * 7) % 37;
  endfunction

  function automatic logic [7:0] dp_byte(input int seq, input int index);
    if (index == 0) return 8'h13;
    if (index == 1) return 8'(seq);
    if (index == 2) return 8'(dp_length(seq) - 3);
    return 8'(seq + 3 * (index - 3));
  endfunction

  assign dp_valid = dp_busy & ~dp_gap;
  assign dp_sop   = dp_index == 0;
  assign dp_last  = dp_index == dp_length(dp_seq) - 1;
  assign dp_data  = dp_byte(dp_seq, dp_index);

  // a core reset abandons the packet in hand
  always @(posedge clk) begin
    dp_gap <= dp_slow ? $urandom_range(7) != 0 : $urandom_range(3) == 0;
    if (!rst_n) begin
      if (dp_busy && dp_index != 0) begin
        dp_seq <= dp_seq + 1;
      end
      dp_busy  <= 1'b0;
      dp_index <= 0;
    end else if (dp_valid && dp_ready) begin
      if (dp_last) begin
        dp_seq   <= dp_seq + 1;
        dp_index <= dp_skip_sop ? 1 : 0;
        dp_busy  <= dp_enable;
        dp_skip_sop <= 1'b0;
      end else begin
        dp_index <= dp_index + 1;
      end
    end else if (!dp_busy) begin
      dp_busy <= dp_enable;
    end
  end

  // bist report source, queued again after every release of the crossing
  int br_pending = 0;
  int br_index = 0;

  assign br_valid = br_pending != 0;
  assign br_sop   = br_index == 0;
  assign br_last  = br_index == 50;
  assign br_data  = report_byte(br_index);

  always @(posedge clk) begin
    if (!rst_n) begin
      br_pending <= 0;
      br_index   <= 0;
    end else begin
      int pending;
      pending = br_pending + (host_up_pulse ? 1 : 0);
      if (br_valid && br_ready) begin
        if (br_index == 50) begin
          br_index <= 0;
          pending = pending - 1;
        end else begin
          br_index <= br_index + 1;
        end
      end
      br_pending <= pending;
    end
  end

  // host packet driver
  task automatic host_cycle();
    @(posedge host_clk);
    #(DRIVE);
  endtask

  task automatic drive(input logic [7:0] bytes [$]);
    foreach (bytes[k]) begin
      rx_valid = 1'b1;
      rx_data  = bytes[k];
      host_cycle();
    end
    rx_valid = 1'b0;
    rx_data  = '0;
  endtask

  task automatic wait_ready();
    while (!rx_ready) begin
      host_cycle();
    end
  endtask

  function automatic logic [7:0] checksum(input logic [7:0] bytes [$]);
    logic [7:0] sum;
    sum = '0;
    foreach (bytes[k]) sum ^= bytes[k];
    return sum;
  endfunction

  task automatic send_write(input logic [7:0] addr, input logic [15:0] data, input bit accepted = 1'b1);
    logic [7:0] bytes [$];
    bytes = '{8'hA1, addr, data[15:8], data[7:0]};
    bytes.push_back(checksum(bytes));
    wait_ready();
    if (accepted) expected_cmds.push_back({2'd1, addr, data});
    drive(bytes);
    host_cycle();
  endtask

  task automatic send_read(input logic [7:0] addr);
    logic [7:0] bytes [$];
    bytes = '{8'hA2, addr};
    bytes.push_back(checksum(bytes));
    wait_ready();
    expected_cmds.push_back({2'd2, addr, 16'h0000});
    drive(bytes);
    host_cycle();
  endtask

  task automatic send_bist();
    wait_ready();
    expected_cmds.push_back({2'd3, 8'h00, 16'h0000});
    drive('{8'hA3, 8'hA3});
    host_cycle();
  endtask

  task automatic send_raw(input logic [7:0] bytes [$]);
    drive(bytes);
    host_cycle();
  endtask

  task automatic settle();
    repeat (40) host_cycle();
    while (expected_cmds.size() != 0 || expected_replies.size() != 0 || packet.size() != 0) begin
      host_cycle();
    end
    repeat (4) host_cycle();
  endtask

  // a release is followed by at least three host cycles with ready low
  task automatic release_host();
    int low;
    @(negedge host_clk);
    host_pad_n = 1'b1;
    low = 0;
    host_cycle();
    while (!rx_ready) begin
      low++;
      host_cycle();
    end
    if (low < 3) fail($sformatf("ready high %0d cycles after host reset release", low));
  endtask

  task automatic read_all_registers();
    for (int a = 0; a < 8'h20; a++) begin
      send_read(8'(a));
    end
    send_read(8'h7F);
    send_read(8'hFF);
  endtask

  // flags follow the core within a few host cycles
  task automatic set_flags(input bit done, input bit pass);
    @(posedge clk);
    bist_done = done;
    bist_pass = pass;
    repeat (12) host_cycle();
    if (mbist_done != done || mbist_pass != pass) begin
      fail($sformatf("mbist flags %b%b expected %b%b", mbist_done, mbist_pass, done, pass));
    end
  endtask

  task automatic pulse_counters(input int channel, input int frames, input int header_errors, input int blanks);
    int count;
    count = frames;
    if (header_errors > count) count = header_errors;
    if (blanks > count) count = blanks;
    for (int k = 0; k < count; k++) begin
      @(posedge clk);
      #1000;
      frame_ok[channel]    = k < frames;
      hdr_err[channel]     = k < header_errors;
      blank_pulse[channel] = k < blanks;
      if (k < frames) frames_count[channel] = (frames_count[channel] + 1) % 65536;
      if (k < header_errors) errors_count[channel] = (errors_count[channel] + 1) % 65536;
      if (k < blanks && blanked_count[channel] != 65535) blanked_count[channel] = blanked_count[channel] + 1;
    end
    @(posedge clk);
    #1000;
    frame_ok    = '0;
    hdr_err     = '0;
    blank_pulse = '0;
  endtask

  task automatic wait_mid_packet(input logic [7:0] kind, input int bytes, input int remaining);
    while (!(packet.size() >= bytes && packet[0] == kind
             && expected_length(packet[0], packet.size()) - packet.size() >= remaining)) begin
      @(posedge host_clk);
    end
    #(DRIVE);
  endtask

  initial begin
    logic [7:0] bytes [$];
    reset_model();
    #1000000;
    host_cycle();
    core_pad_n = 1'b1;
    release_host();

    // reset values, every register
    $display("phase: reset values");
    read_all_registers();
    settle();

    // writes with masks, read-only and unused addresses
    $display("phase: writes");
    send_write(8'h01, 16'hFFF5);
    send_write(8'h02, 16'h1236);
    send_write(8'h03, 16'hABCD);
    send_write(8'h04, 16'hFFFF);
    send_write(8'h05, 16'h0107);
    send_write(8'h00, 16'h1234);
    send_write(8'h08, 16'hFFFF);
    send_write(8'h10, 16'h0055);
    send_write(8'h06, 16'h5555);
    send_write(8'hFF, 16'h5555);
    read_all_registers();
    settle();

    // bist start and status
    $display("phase: bist");
    bist_status = 14'h1ABC;
    send_bist();
    settle();
    bist_status = 14'h2123;
    send_bist();
    send_read(8'h08);
    settle();
    bist_status = 14'h0000;
    if (bist_pulses != 1 || bist_starts != 1) fail($sformatf("bist pulses %0d", bist_pulses));

    // counters, wrap and saturation
    $display("phase: counters");
    pulse_counters(0, 3, 5, 7);
    pulse_counters(3, 65537, 2, 65540);
    pulse_counters(1, 1, 65535, 0);
    read_all_registers();
    settle();

    // dropped packets leave no trace
    $display("phase: bad packets");
    send_raw('{8'hA1, 8'h03, 8'h00, 8'h11, 8'hFF});
    send_raw('{8'hA1, 8'h03, 8'h00, 8'h11});
    send_raw('{8'hA1, 8'h03, 8'h00, 8'h11, 8'hB3, 8'h00});
    send_raw('{8'hA1, 8'h03, 8'h00, 8'h11, 8'hB3, 8'hA1, 8'h03, 8'h00, 8'h11, 8'hB3});
    send_raw('{8'hA4, 8'h03, 8'hA7});
    send_raw('{8'hA2, 8'h03});
    send_raw('{8'hA2, 8'h03, 8'hA1, 8'h00});
    send_raw('{8'hA3, 8'hA3, 8'h00});
    send_raw('{8'hA3});
    send_raw('{8'h00, 8'hA2, 8'h03, 8'hA1});
    send_read(8'h03);
    settle();

    // four packets back to back fill the fifo, ready drops in the idle cycle after the fourth
    $display("phase: ready low");
    hold_cmds = 1'b1;
    for (int k = 0; k < 4; k++) begin
      bytes = '{8'hA1, 8'h03, 8'h00, 8'(8'h40 + k)};
      bytes.push_back(checksum(bytes));
      if (!rx_ready) fail("ready low before the fourth packet");
      expected_cmds.push_back({2'd1, 8'h03, 8'h00, 8'(8'h40 + k)});
      drive(bytes);
      if (k == 3 && rx_ready) fail("ready high after the fourth packet");
      host_cycle();
    end
    send_raw('{8'hA1, 8'h03, 8'h00, 8'h77, 8'hD5});
    send_raw('{8'hA2, 8'h03, 8'hA1});
    repeat (20) host_cycle();
    if (rx_ready) fail("ready high with a full fifo");
    hold_cmds = 1'b0;
    send_read(8'h03);
    settle();

    // transmit traffic with read replies interleaved
    $display("phase: transmit traffic");
    dp_enable = 1'b1;
    set_flags(1'b1, 1'b0);
    for (int k = 0; k < 40; k++) begin
      send_read(8'(k % 6));
      repeat ($urandom_range(30)) host_cycle();
    end
    set_flags(1'b1, 1'b1);

    // a packet that arrives without its first byte never reaches the host
    dp_skip_sop = 1'b1;
    wait (!dp_skip_sop);
    settle();

    // host reset in the middle of a configuration packet
    $display("phase: host reset in a receive packet");
    drive('{8'hA1, 8'h02});
    host_pad_n = 1'b0;
    repeat (3) host_cycle();
    if (mbist_done) fail("mbist_done high in host reset");
    if (!host_in_reset) fail("host_in_reset low in host reset");
    #1000000;
    @(negedge host_clk);
    host_pad_n = 1'b1;
    host_cycle();
    send_raw('{8'hA1, 8'h02, 8'h00, 8'h03, 8'hA0});
    wait_ready();
    expected_cmds.push_back({2'd1, 8'h02, 16'h0009});
    drive('{8'hA1, 8'h02, 8'h00, 8'h09, 8'hAA});
    host_cycle();
    send_read(8'h02);
    if (host_in_reset) fail("host_in_reset high after the host reset");
    repeat (20) host_cycle();
    if (mbist_done != 1'b1 || mbist_pass != 1'b1) fail("mbist flags not restored after host reset");
    settle();

    // core reset in the middle of a configuration packet
    $display("phase: core reset in a receive packet");
    rest_flag_toggle();
    done_low_seen = 1'b0;
    drive('{8'hA1, 8'h01});
    cut_allowed = 1'b1;
    core_pad_n = 1'b0;
    bist_done = 1'b0;
    bist_pass = 1'b0;
    drive('{8'h00, 8'h05, 8'hA5});
    repeat (4) host_cycle();
    if (mbist_done) fail("mbist_done high in core reset");
    if (rx_ready) fail("ready high in core reset");
    reset_model();
    #2000000;
    core_pad_n = 1'b1;
    while (!rx_ready) @(posedge rx_ready);
    #(DRIVE);
    expected_cmds.push_back({2'd2, 8'h00, 16'h0000});
    drive('{8'hA2, 8'h00, 8'hA2});
    host_cycle();
    expect_done_dropped();
    read_all_registers();
    settle();
    set_flags(1'b1, 1'b1);

    // queued commands are dropped by a reset of either domain
    $display("phase: resets with queued commands");
    hold_cmds = 1'b1;
    send_write(8'h03, 16'h0001, 1'b0);
    send_write(8'h03, 16'h0002, 1'b0);
    host_pad_n = 1'b0;
    repeat (4) host_cycle();
    hold_cmds = 1'b0;
    release_host();
    send_read(8'h03);
    settle();
    hold_cmds = 1'b1;
    send_write(8'h04, 16'h0001, 1'b0);
    send_write(8'h04, 16'h0002, 1'b0);
    send_write(8'h04, 16'h0003, 1'b0);
    rest_flag_toggle();
    done_low_seen = 1'b0;
    @(posedge clk);
    cut_allowed = 1'b1;
    core_pad_n = 1'b0;
    #5000;
    core_pad_n = 1'b1;
    reset_model();
    repeat (4) host_cycle();
    hold_cmds = 1'b0;
    wait_ready();
    send_read(8'h04);
    send_read(8'h00);
    settle();
    expect_done_dropped();
    set_flags(1'b1, 1'b0);

    // host reset while the host receives a datapath packet and a report; datapath packets are
    // taken and dropped while the host side is down, so the channels behind them go on
    $display("phase: host reset in a transmit packet");
    wait_mid_packet(8'h13, 6, 4);
    host_pad_n = 1'b0;
    repeat (20) host_cycle();
    begin
      int seq_in_reset;
      seq_in_reset = dp_seq;
      #1000000;
      if (dp_seq - seq_in_reset < 3) fail($sformatf("%0d datapath packets taken during a host reset", dp_seq - seq_in_reset));
    end
    release_host();
    wait_mid_packet(8'h70, 20, 10);
    host_pad_n = 1'b0;
    #300000;
    release_host();
    repeat (300) host_cycle();
    if (reports_seen < 4) fail($sformatf("%0d bist reports", reports_seen));

    // a short host reset reopens the crossing before the packet in hand ends
    dp_slow = 1'b1;
    repeat (100) host_cycle();
    wait_mid_packet(8'h13, 4, 24);
    host_pad_n = 1'b0;
    #100000;
    release_host();
    repeat (400) host_cycle();
    dp_slow = 1'b0;

    // core reset while the host receives a datapath packet
    $display("phase: core reset in a transmit packet");
    wait_mid_packet(8'h13, 4, 12);
    done_low_seen = 1'b0;
    cut_allowed = 1'b1;
    @(posedge clk);
    core_pad_n = 1'b0;
    bist_done = 1'b0;
    #700000;
    core_pad_n = 1'b1;
    reset_model();
    wait_ready();
    expect_done_dropped();
    set_flags(1'b1, 1'b1);
    for (int k = 0; k < 10; k++) begin
      send_read(8'(k % 6));
      repeat ($urandom_range(40)) host_cycle();
    end

    // the datapath runs clean to the end
    $display("phase: final traffic");
    begin
      int gaps;
      gaps = dp_gaps;
      repeat (3000) host_cycle();
      dp_enable = 1'b0;
      settle();
      if (dp_gaps != gaps) fail("datapath packets lost without a reset");
    end

    $display("hostlink: commands %0d replies %0d datapath packets %0d (%0d gaps over resets) reports %0d cut %0d",
             cmds_executed, replies_seen, dp_seen, dp_gaps, reports_seen, truncated);
    if (expected_cmds.size() != 0) fail("commands never executed");
    if (truncated < 1 || truncated > 3) fail($sformatf("%0d packets cut", truncated));
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000000000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
