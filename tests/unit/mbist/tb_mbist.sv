`timescale 1ns/1ps

module tb_mbist;

  localparam int REPORT_BYTES = 51;
  localparam int TIMEOUT = 60000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_req;
  logic         bist_ack = 1'b0;
  logic         host_in_reset = 1'b1;
  logic         host_up_pulse = 1'b0;
  logic [11:0]  bist_en;
  logic [11:0]  bist_men;
  logic [1:0]   bist_b_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic [3:0]   bist_data;
  logic [1:0]   bist_b_data;
  logic [127:0] smp_dout;
  logic [127:0] chn_dout;
  logic [63:0]  dly_a_dout;
  logic [63:0]  dly_b_dout;
  logic [127:0] surv_dout;
  logic         br_valid;
  logic         br_sop;
  logic         br_last;
  logic [7:0]   br_data;
  logic         br_ready = 1'b0;
  logic [13:0]  bist_status;
  logic         bist_done;
  logic         bist_pass;

  // functional ports of one wrapper of each type, the rest stay idle
  logic         smp_men = 1'b0;
  logic         smp_wen = 1'b0;
  logic         smp_ren = 1'b0;
  logic [7:0]   smp_addr = '0;
  logic [31:0]  smp_din = '0;
  logic         dly_a_men = 1'b0;
  logic         dly_a_wen = 1'b0;
  logic [7:0]   dly_a_addr = '0;
  logic [31:0]  dly_a_din = '0;
  logic         dly_b_men = 1'b0;
  logic         dly_b_ren = 1'b0;
  logic [7:0]   dly_b_addr = '0;
  logic         surv_men = 1'b0;
  logic         surv_wen = 1'b0;
  logic         surv_ren = 1'b0;
  logic [7:0]   surv_addr = '0;
  logic [63:0]  surv_din = '0;

  logic [31:0]  expected [12];
  logic [7:0]   packet [REPORT_BYTES];
  logic [7:0]   received [REPORT_BYTES];
  int           packet_length = 0;
  int           packets = 0;
  int           errors = 0;
  int           cycle = 0;
  int           fault_case = 0;
  int           requests = 0;
  int           group_cycles [4];
  int           group_start [4];
  logic [15:0]  ready_lfsr = 16'hACE1;

  always #3.759 clk = ~clk;

  mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .bist_start(bist_start),
    .bist_req(bist_req),
    .bist_ack(bist_ack),
    .host_in_reset(host_in_reset),
    .host_up_pulse(host_up_pulse),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_b_men(bist_b_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_b_data(bist_b_data),
    .smp_dout(smp_dout),
    .chn_dout(chn_dout),
    .dly_a_dout(dly_a_dout),
    .dly_b_dout(dly_b_dout),
    .surv_dout(surv_dout),
    .br_valid(br_valid),
    .br_sop(br_sop),
    .br_last(br_last),
    .br_data(br_data),
    .br_ready(br_ready),
    .bist_status(bist_status),
    .bist_done(bist_done),
    .bist_pass(bist_pass)
  );

  // memories in report order
  sram_1p_256x32 u_smp_mem0 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .men(smp_men), .wen(smp_wen), .ren(smp_ren), .addr(smp_addr), .din(smp_din), .dout(smp_dout[31:0]),
    .bist_en(bist_en[0]), .bist_men(bist_men[0]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din({32{bist_data[0]}})
  );

  sram_1p_256x32 u_smp_mem1 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'h00), .din(32'h0), .dout(smp_dout[63:32]),
    .bist_en(bist_en[1]), .bist_men(bist_men[1]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din({32{bist_data[0]}})
  );

  sram_1p_256x32 u_smp_mem2 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'h00), .din(32'h0), .dout(smp_dout[95:64]),
    .bist_en(bist_en[2]), .bist_men(bist_men[2]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din({32{bist_data[0]}})
  );

  sram_1p_256x32 u_smp_mem3 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'h00), .din(32'h0), .dout(smp_dout[127:96]),
    .bist_en(bist_en[3]), .bist_men(bist_men[3]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din({32{bist_data[1]}})
  );

  sram_1p_256x32 u_chn_mem0 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'h00), .din(32'h0), .dout(chn_dout[31:0]),
    .bist_en(bist_en[4]), .bist_men(bist_men[4]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din({32{bist_data[1]}})
  );

  sram_1p_256x32 u_chn_mem1 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'h00), .din(32'h0), .dout(chn_dout[63:32]),
    .bist_en(bist_en[5]), .bist_men(bist_men[5]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din({32{bist_data[1]}})
  );

  sram_1p_256x32 u_chn_mem2 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'h00), .din(32'h0), .dout(chn_dout[95:64]),
    .bist_en(bist_en[6]), .bist_men(bist_men[6]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din({32{bist_data[2]}})
  );

  sram_1p_256x32 u_chn_mem3 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'h00), .din(32'h0), .dout(chn_dout[127:96]),
    .bist_en(bist_en[7]), .bist_men(bist_men[7]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din({32{bist_data[2]}})
  );

  sram_2p_256x32 u_fft_dly0 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .a_men(dly_a_men), .a_wen(dly_a_wen), .a_addr(dly_a_addr), .a_din(dly_a_din), .a_dout(dly_a_dout[31:0]),
    .a_bist_en(bist_en[8]), .a_bist_men(bist_men[8]), .a_bist_wen(bist_wen), .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr), .a_bist_din({32{bist_data[2]}}),
    .b_men(dly_b_men), .b_ren(dly_b_ren), .b_addr(dly_b_addr), .b_dout(dly_b_dout[31:0]),
    .b_bist_en(bist_en[8]), .b_bist_men(bist_b_men[0]), .b_bist_wen(bist_wen), .b_bist_ren(bist_ren),
    .b_bist_addr(bist_addr), .b_bist_din({32{bist_b_data[0]}})
  );

  sram_2p_256x32 u_fft_dly1 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .a_men(1'b0), .a_wen(1'b0), .a_addr(8'h00), .a_din(32'h0), .a_dout(dly_a_dout[63:32]),
    .a_bist_en(bist_en[9]), .a_bist_men(bist_men[9]), .a_bist_wen(bist_wen), .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr), .a_bist_din({32{bist_data[3]}}),
    .b_men(1'b0), .b_ren(1'b0), .b_addr(8'h00), .b_dout(dly_b_dout[63:32]),
    .b_bist_en(bist_en[9]), .b_bist_men(bist_b_men[1]), .b_bist_wen(bist_wen), .b_bist_ren(bist_ren),
    .b_bist_addr(bist_addr), .b_bist_din({32{bist_b_data[1]}})
  );

  sram_1p_256x64 u_surv0 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .men(surv_men), .wen(surv_wen), .ren(surv_ren), .addr(surv_addr), .din(surv_din), .dout(surv_dout[63:0]),
    .bist_en(bist_en[10]), .bist_men(bist_men[10]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din({64{bist_data[3]}})
  );

  sram_1p_256x64 u_surv1 (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0),
    .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'h00), .din(64'h0), .dout(surv_dout[127:64]),
    .bist_en(bist_en[11]), .bist_men(bist_men[11]), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din({64{bist_data[3]}})
  );

  // Pass scheduler stand-in. It acknowledges a request a few cycles after it
  // rises, and drops the acknowledge in the cycle after it falls, as the pass
  // scheduler does, so the request must not fall before the last BIST_EN.
  int ack_delay = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bist_req != bist_ack) begin
      ack_delay <= ack_delay + 1;
      if (ack_delay == 4 || !bist_req) begin
        bist_ack <= bist_req;
        ack_delay <= 0;
      end
    end else begin
      ack_delay <= 0;
    end
    if (bist_req && !bist_ack && ack_delay == 0)
      requests <= requests + 1;
  end

  // host side ready pattern
  always @(negedge clk) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    br_ready <= ready_lfsr[3:0] > 4'd4;
  end

  // stuck cells: written back after every clock edge
  always @(negedge clk) begin
    case (fault_case)
      1: u_smp_mem1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h37][5] = 1'b1;
      7: u_surv1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'hC8][60] = 1'b0;
      8: u_fft_dly1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'h11][31] = 1'b1;
      9: u_chn_mem0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'hFF][0] = 1'b0;
      default: ;
    endcase
  end

  // macro port rules
  logic [13:0] enable_history [3];
  logic [13:0] access_history [3];
  logic        ack_history [3];
  logic [13:0] enables;
  logic [13:0] accesses;

  assign enables = {bist_en[9:8], bist_en};
  assign accesses = {bist_b_men, bist_men} | {1'b0, dly_b_men, 1'b0, surv_men, 1'b0, dly_a_men, 7'b0, smp_men};

  always @(posedge clk) begin
    enable_history[0] <= enables;
    enable_history[1] <= enable_history[0];
    enable_history[2] <= enable_history[1];
    access_history[0] <= accesses;
    access_history[1] <= access_history[0];
    access_history[2] <= access_history[1];
    ack_history[0] <= bist_ack;
    ack_history[1] <= ack_history[0];
    ack_history[2] <= ack_history[1];
    if (rst_n && cycle > 4) begin
      for (int p = 0; p < 14; p++) begin
        if (enable_history[1][p] != enable_history[2][p]) begin
          if (access_history[0][p] || access_history[1][p] || access_history[2][p]) begin
            $display("ERROR cycle %0d: access next to a BIST_EN edge on port %0d", cycle, p);
            errors++;
          end
          if (ack_history[0] != ack_history[1] || ack_history[1] != ack_history[2]) begin
            $display("ERROR cycle %0d: BIST_EN edge next to an ack edge on port %0d", cycle, p);
            errors++;
          end
        end
        if (enables[p] && !bist_ack) begin
          $display("ERROR cycle %0d: BIST_EN without ack on port %0d", cycle, p);
          errors++;
        end
      end
      if ($countones(bist_en) > 3 || $countones({bist_b_men, bist_men}) > 3) begin
        $display("ERROR cycle %0d: more than three macros under test", cycle);
        errors++;
      end
    end
  end

  // write data moves only with a write of its own port
  logic [13:0] port_data;
  logic [13:0] port_data_history;
  logic [13:0] port_writes;
  int          data_moves = 0;

  always_comb begin
    for (int p = 0; p < 12; p++)
      port_data[p] = bist_data[p / 3];
    port_data[13:12] = bist_b_data;
  end

  assign port_writes = bist_wen ? {bist_b_men, bist_men} : 14'h0000;

  always @(posedge clk) begin
    port_data_history <= port_data;
    if (rst_n && cycle > 4) begin
      for (int p = 0; p < 14; p++) begin
        if (port_data[p] != port_data_history[p]) begin
          data_moves++;
          if (!port_writes[p]) begin
            $display("ERROR cycle %0d: write data of port %0d moved without a write", cycle, p);
            errors++;
          end
        end
      end
    end
  end

  // group lengths, from BIST_EN rise to fall
  always @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (bist_en[3*g] && !enable_history[0][3*g])
        group_start[g] = cycle;
      if (!bist_en[3*g] && enable_history[0][3*g])
        group_cycles[g] = cycle - group_start[g];
    end
  end

  // report packet collector
  always @(posedge clk) begin
    if (br_valid && br_ready) begin
      if (br_sop != (packet_length == 0)) begin
        $display("ERROR cycle %0d: sop on byte %0d", cycle, packet_length);
        errors++;
      end
      if (packet_length < REPORT_BYTES)
        packet[packet_length] = br_data;
      packet_length++;
      if (br_last) begin
        if (packet_length != REPORT_BYTES) begin
          $display("ERROR cycle %0d: report of %0d bytes", cycle, packet_length);
          errors++;
        end
        received = packet;
        packets++;
        packet_length = 0;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_done();
    int start;
    start = cycle;
    while (!bist_done && cycle - start < TIMEOUT)
      @(negedge clk);
    if (!bist_done) begin
      $display("ERROR: BIST did not finish");
      errors++;
    end
  endtask

  task automatic wait_packets(input int count);
    int start;
    start = cycle;
    while (packets < count && cycle - start < 1000)
      @(negedge clk);
    if (packets < count) begin
      $display("ERROR: report packet %0d missing", count);
      errors++;
    end
  endtask

  task automatic start_bist();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    wait_cycles(2);
    if (bist_done || !bist_req) begin
      $display("ERROR cycle %0d: BIST did not start", cycle);
      errors++;
    end
  endtask

  task automatic pulse_host_up();
    @(negedge clk);
    host_up_pulse = 1'b1;
    @(negedge clk);
    host_up_pulse = 1'b0;
  endtask

  // one finished BIST against its report packet
  task automatic check_report(input string name, input int failing);
    logic [11:0] flags;
    logic [31:0] signature;
    flags = failing < 0 ? 12'hFFF : 12'hFFF & ~(12'h001 << failing);
    if (bist_status !== {2'b01, flags} || bist_done !== 1'b1 || bist_pass !== (failing < 0)) begin
      $display("ERROR %s: status %h done %b pass %b", name, bist_status, bist_done, bist_pass);
      errors++;
    end
    if (received[0] !== 8'h70 || received[1] !== {4'h0, flags[11:8]} || received[2] !== flags[7:0]) begin
      $display("ERROR %s: report header %h %h %h", name, received[0], received[1], received[2]);
      errors++;
    end
    for (int m = 0; m < 12; m++) begin
      signature = {received[3 + 4*m], received[4 + 4*m], received[5 + 4*m], received[6 + 4*m]};
      if ((m == failing) == (signature == expected[m])) begin
        $display("ERROR %s: macro %0d signature %h, fault-free %h", name, m, signature, expected[m]);
        errors++;
      end
    end
    $display("%-34s pass flags %03h  signature %h", name, bist_status[11:0],
             failing < 0 ? {received[3], received[4], received[5], received[6]} :
             {received[3 + 4*failing], received[4 + 4*failing], received[5 + 4*failing], received[6 + 4*failing]});
  endtask

  task automatic run_fault(input int number, input string name, input int failing);
    int already;
    already = packets;
    fault_case = number;
    case (number)
      2: force u_chn_mem2.u_macro.A_DOUT[30] = 1'b0;
      3: force u_fft_dly0.u_macro.A_DOUT[12] = 1'b1;
      4: force u_fft_dly1.u_macro.B_DOUT[3] = 1'b0;
      5: force u_surv0.u_macro.A_DOUT[7] = 1'b1;
      6: force u_surv1.u_macro.A_DOUT[45] = 1'b0;
      default: ;
    endcase
    start_bist();
    wait_cycles(10);
    wait_done();
    wait_packets(already + 1);
    case (number)
      2: release u_chn_mem2.u_macro.A_DOUT[30];
      3: release u_fft_dly0.u_macro.A_DOUT[12];
      4: release u_fft_dly1.u_macro.B_DOUT[3];
      5: release u_surv0.u_macro.A_DOUT[7];
      6: release u_surv1.u_macro.A_DOUT[45];
      default: ;
    endcase
    fault_case = 0;
    check_report(name, failing);
  endtask

  // functional write then read through one port pair, two cycles of latency
  task automatic check_functional();
    logic [31:0] word;
    for (int a = 0; a < 4; a++) begin
      @(negedge clk);
      smp_men = 1'b1;
      smp_wen = 1'b1;
      smp_addr = 8'(a * 37);
      smp_din = 32'hA5C3_0000 + 32'(a);
      dly_a_men = 1'b1;
      dly_a_wen = 1'b1;
      dly_a_addr = 8'(a * 37);
      dly_a_din = 32'h5A3C_0000 + 32'(a);
      surv_men = 1'b1;
      surv_wen = 1'b1;
      surv_addr = 8'(a * 37);
      surv_din = {32'h0F0F_0000 + 32'(a), 32'h1234_5678};
    end
    @(negedge clk);
    smp_wen = 1'b0;
    dly_a_men = 1'b0;
    dly_a_wen = 1'b0;
    surv_wen = 1'b0;
    for (int a = 0; a < 6; a++) begin
      if (a < 4) begin
        smp_ren = 1'b1;
        smp_addr = 8'(a * 37);
        dly_b_men = 1'b1;
        dly_b_ren = 1'b1;
        dly_b_addr = 8'(a * 37);
        surv_ren = 1'b1;
        surv_addr = 8'(a * 37);
      end else begin
        smp_men = 1'b0;
        smp_ren = 1'b0;
        dly_b_men = 1'b0;
        dly_b_ren = 1'b0;
        surv_men = 1'b0;
        surv_ren = 1'b0;
      end
      if (a >= 2) begin
        word = 32'(a - 2);
        if (smp_dout[31:0] !== 32'hA5C3_0000 + word || dly_b_dout[31:0] !== 32'h5A3C_0000 + word ||
            surv_dout[63:0] !== {32'h0F0F_0000 + word, 32'h1234_5678}) begin
          $display("ERROR: functional read %0d gave %h %h %h", a - 2, smp_dout[31:0], dly_b_dout[31:0], surv_dout[63:0]);
          errors++;
        end
      end
      @(negedge clk);
    end
  endtask

  initial begin
    int total_cycles;
    int release_cycle;
    $readmemh("expected.hex", expected);
    for (int m = 0; m < 12; m++) begin
      if ($isunknown(expected[m])) begin
        $display("ERROR: expected.hex has no signature for macro %0d", m);
        errors++;
      end
    end

    // power-on BIST with the host domain still in reset
    wait_cycles(3);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_cycles(2);
    if (!bist_req) begin
      $display("ERROR: no BIST request after reset release");
      errors++;
    end
    wait_cycles(100);
    start_bist();
    wait_done();
    total_cycles = cycle - release_cycle;
    wait_cycles(200);
    if (packets != 0 || br_valid) begin
      $display("ERROR: report sent while the host domain is in reset");
      errors++;
    end
    if (requests != 1) begin
      $display("ERROR: %0d BIST requests for one run", requests);
      errors++;
    end
    host_in_reset = 1'b0;
    pulse_host_up();
    wait_packets(1);
    wait_cycles(200);
    if (packets != 1) begin
      $display("ERROR: %0d reports after one host release", packets);
      errors++;
    end
    check_report("power-on, no fault", -1);
    for (int g = 0; g < 4; g++)
      $display("group %0d: BIST_EN high for %0d cycles", g, group_cycles[g]);
    $display("power-on BIST: %0d cycles from reset release to done", total_cycles);
    $display("power-on BIST: write data moved %0d times over 14 ports", data_moves);

    // functional access after the BIST
    check_functional();

    // a host reset cuts the report, which is sent again whole
    pulse_host_up();
    wait (packet_length == 12);
    @(negedge clk);
    host_in_reset = 1'b1;
    wait_cycles(100);
    host_in_reset = 1'b0;
    pulse_host_up();
    wait_packets(3);
    check_report("report after a host reset", -1);

    // stuck bits, one macro at a time
    run_fault(1, "1P 256x32 cell u_smp_mem1", 1);
    run_fault(9, "1P 256x32 cell u_chn_mem0", 4);
    run_fault(2, "1P 256x32 A_DOUT u_chn_mem2", 6);
    run_fault(3, "2P port A A_DOUT u_fft_dly0", 8);
    run_fault(4, "2P port B B_DOUT u_fft_dly1", 9);
    run_fault(8, "2P cell u_fft_dly1", 9);
    run_fault(5, "1P 256x64 low A_DOUT u_surv0", 10);
    run_fault(6, "1P 256x64 high A_DOUT u_surv1", 11);
    run_fault(7, "1P 256x64 high cell u_surv1", 11);

    // a start while running is ignored
    requests = 0;
    start_bist();
    wait_cycles(500);
    start_bist();
    wait_done();
    wait_cycles(300);
    if (requests != 1 || bist_req) begin
      $display("ERROR: start while running gave %0d requests", requests);
      errors++;
    end
    check_report("fault-free again", -1);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: simulation timeout");
    $finish;
  end

endmodule
