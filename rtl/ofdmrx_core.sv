module ofdmrx_core #(
  parameter int ACS_UNITS = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_clk,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        test_mode,
  // scan enable and chain inputs are connected when the flow stitches the chains
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        smp_sync,
  input  logic [11:0] smp_data,
  input  logic        host_rx_valid,
  input  logic [7:0]  host_rx_data,
  output logic        host_rx_ready,
  output logic        host_tx_valid,
  output logic        host_tx_sop,
  output logic [7:0]  host_tx_data,
  output logic        mbist_done,
  output logic        mbist_pass,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  logic        smp_clk_sel;
  logic        smp_clk_inv;
  logic        smp_fall_sel;
  logic        host_clk_sel;
  logic        rst_n;
  logic        smp_rst_n;
  logic        host_domain_rst_n;

  logic        smp_valid;
  logic [1:0]  smp_chan;
  logic [11:0] smp_i;
  logic [11:0] smp_q;

  logic        fe_wr_valid;
  logic [1:0]  fe_wr_chan;
  logic [7:0]  fe_wr_addr;
  logic [31:0] fe_wr_data;
  logic        sym_valid;
  logic [1:0]  sym_chan;
  logic [11:0] sym_slot;
  logic        sym_half;
  logic [3:0]  blank_pulse;
  // searching state is not used outside the front end
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]  fe_searching;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  fe_stop;
  logic        fe_halt;

  logic [3:0]  chan_en;
  logic [3:0]  option;
  logic [7:0]  blank_thr;
  logic [6:0]  stf_thr;
  logic [4:0]  soft_shift;
  logic [3:0]  frame_ok;
  logic [3:0]  hdr_err;

  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [7:0]  cmd_addr;
  logic [15:0] cmd_data;
  logic        cmd_ready;

  logic        dp_valid;
  logic        dp_sop;
  logic        dp_last;
  logic [7:0]  dp_data;
  logic        dp_ready;
  logic        rd_valid;
  logic        rd_sop;
  logic        rd_last;
  logic [7:0]  rd_data;
  logic        rd_ready;
  logic        br_valid;
  logic        br_sop;
  logic        br_last;
  logic [7:0]  br_data;
  logic        br_ready;
  logic [7:0]  tx_data;

  logic        bist_start;
  logic        bist_req;
  logic        bist_ack;
  logic [13:0] bist_status;
  logic        bist_done;
  logic        bist_pass;
  logic        host_in_reset;
  logic        host_up_pulse;
  logic [11:0] bist_en;
  logic [11:0] bist_men;
  logic [1:0]  bist_b_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [3:0]  bist_data;
  logic [1:0]  bist_b_data;

  logic        smp0_men;
  logic        smp0_wen;
  logic        smp0_ren;
  logic [7:0]  smp0_addr;
  logic [31:0] smp0_din;
  logic [31:0] smp0_dout;

  logic        smp1_men;
  logic        smp1_wen;
  logic        smp1_ren;
  logic [7:0]  smp1_addr;
  logic [31:0] smp1_din;
  logic [31:0] smp1_dout;

  logic        smp2_men;
  logic        smp2_wen;
  logic        smp2_ren;
  logic [7:0]  smp2_addr;
  logic [31:0] smp2_din;
  logic [31:0] smp2_dout;

  logic        smp3_men;
  logic        smp3_wen;
  logic        smp3_ren;
  logic [7:0]  smp3_addr;
  logic [31:0] smp3_din;
  logic [31:0] smp3_dout;

  logic        chn0_men;
  logic        chn0_wen;
  logic        chn0_ren;
  logic [7:0]  chn0_addr;
  logic [31:0] chn0_din;
  logic [31:0] chn0_dout;

  logic        chn1_men;
  logic        chn1_wen;
  logic        chn1_ren;
  logic [7:0]  chn1_addr;
  logic [31:0] chn1_din;
  logic [31:0] chn1_dout;

  logic        chn2_men;
  logic        chn2_wen;
  logic        chn2_ren;
  logic [7:0]  chn2_addr;
  logic [31:0] chn2_din;
  logic [31:0] chn2_dout;

  logic        chn3_men;
  logic        chn3_wen;
  logic        chn3_ren;
  logic [7:0]  chn3_addr;
  logic [31:0] chn3_din;
  logic [31:0] chn3_dout;

  logic        d0a_men;
  logic        d0a_wen;
  logic [7:0]  d0a_addr;
  logic [31:0] d0a_din;
  logic [31:0] d0a_dout;
  logic        d0b_men;
  logic        d0b_ren;
  logic [7:0]  d0b_addr;
  logic [31:0] d0b_dout;

  logic        d1a_men;
  logic        d1a_wen;
  logic [7:0]  d1a_addr;
  logic [31:0] d1a_din;
  logic [31:0] d1a_dout;
  logic        d1b_men;
  logic        d1b_ren;
  logic [7:0]  d1b_addr;
  logic [31:0] d1b_dout;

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

  // test clocks and resets
  clk_mux_test u_smp_clk_mux (
    .clk_func(smp_clk),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk_out(smp_clk_sel)
  );

  // Q is captured on the falling edge of smp_clk through an inverted copy, so
  // that in test mode every register shifts on the rising edge of core_clk
  clk_inv u_smp_clk_inv (
    .clk_in(smp_clk),
    .clk_out(smp_clk_inv)
  );

  clk_mux_test u_smp_fall_mux (
    .clk_func(smp_clk_inv),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk_out(smp_fall_sel)
  );

  clk_mux_test u_host_clk_mux (
    .clk_func(host_clk),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk_out(host_clk_sel)
  );

  rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // the sample capture is cleared by the core reset
  rst_sync u_smp_rst_sync (
    .clk(smp_clk_sel),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(smp_rst_n)
  );

  rst_sync u_host_rst_sync (
    .clk(host_clk_sel),
    .rst_n_in(host_rst_n),
    .test_mode(test_mode),
    .rst_n_out(host_domain_rst_n)
  );

  // sample input and front end
  smp_rx u_smp_rx (
    .smp_clk(smp_clk_sel),
    .smp_fall_clk(smp_fall_sel),
    .smp_rst_n(smp_rst_n),
    .smp_sync(smp_sync),
    .smp_data(smp_data),
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .discard(fe_halt),
    .smp_valid(smp_valid),
    .smp_chan(smp_chan),
    .smp_i(smp_i),
    .smp_q(smp_q)
  );

  fe_timing u_fe_timing (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .smp_valid(smp_valid),
    .smp_chan(smp_chan),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .chan_en(chan_en),
    .stf_thr(stf_thr),
    .blank_thr(blank_thr),
    .fe_halt(fe_halt),
    .fe_stop(fe_stop),
    .fe_wr_valid(fe_wr_valid),
    .fe_wr_chan(fe_wr_chan),
    .fe_wr_addr(fe_wr_addr),
    .fe_wr_data(fe_wr_data),
    .sym_valid(sym_valid),
    .sym_chan(sym_chan),
    .sym_slot(sym_slot),
    .sym_half(sym_half),
    .blank_pulse(blank_pulse),
    .fe_searching(fe_searching)
  );

  // decoding datapath
  pass_sched #(
    .ACS_UNITS(ACS_UNITS)
  ) u_pass_sched (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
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
    .smp0_men(smp0_men),
    .smp0_wen(smp0_wen),
    .smp0_ren(smp0_ren),
    .smp0_addr(smp0_addr),
    .smp0_din(smp0_din),
    .smp0_dout(smp0_dout),
    .smp1_men(smp1_men),
    .smp1_wen(smp1_wen),
    .smp1_ren(smp1_ren),
    .smp1_addr(smp1_addr),
    .smp1_din(smp1_din),
    .smp1_dout(smp1_dout),
    .smp2_men(smp2_men),
    .smp2_wen(smp2_wen),
    .smp2_ren(smp2_ren),
    .smp2_addr(smp2_addr),
    .smp2_din(smp2_din),
    .smp2_dout(smp2_dout),
    .smp3_men(smp3_men),
    .smp3_wen(smp3_wen),
    .smp3_ren(smp3_ren),
    .smp3_addr(smp3_addr),
    .smp3_din(smp3_din),
    .smp3_dout(smp3_dout),
    .chn0_men(chn0_men),
    .chn0_wen(chn0_wen),
    .chn0_ren(chn0_ren),
    .chn0_addr(chn0_addr),
    .chn0_din(chn0_din),
    .chn0_dout(chn0_dout),
    .chn1_men(chn1_men),
    .chn1_wen(chn1_wen),
    .chn1_ren(chn1_ren),
    .chn1_addr(chn1_addr),
    .chn1_din(chn1_din),
    .chn1_dout(chn1_dout),
    .chn2_men(chn2_men),
    .chn2_wen(chn2_wen),
    .chn2_ren(chn2_ren),
    .chn2_addr(chn2_addr),
    .chn2_din(chn2_din),
    .chn2_dout(chn2_dout),
    .chn3_men(chn3_men),
    .chn3_wen(chn3_wen),
    .chn3_ren(chn3_ren),
    .chn3_addr(chn3_addr),
    .chn3_din(chn3_din),
    .chn3_dout(chn3_dout),
    .d0a_men(d0a_men),
    .d0a_wen(d0a_wen),
    .d0a_addr(d0a_addr),
    .d0a_din(d0a_din),
    .d0b_men(d0b_men),
    .d0b_ren(d0b_ren),
    .d0b_addr(d0b_addr),
    .d0b_dout(d0b_dout),
    .d1a_men(d1a_men),
    .d1a_wen(d1a_wen),
    .d1a_addr(d1a_addr),
    .d1a_din(d1a_din),
    .d1b_men(d1b_men),
    .d1b_ren(d1b_ren),
    .d1b_addr(d1b_addr),
    .d1b_dout(d1b_dout),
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
    .s1_dout(s1_dout)
  );

  // memories in report order

  sram_1p_256x32 u_smp_mem0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(smp0_men),
    .wen(smp0_wen),
    .ren(smp0_ren),
    .addr(smp0_addr),
    .din(smp0_din),
    .dout(smp0_dout),
    .bist_en(bist_en[0]),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data[0]}})
  );

  sram_1p_256x32 u_smp_mem1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(smp1_men),
    .wen(smp1_wen),
    .ren(smp1_ren),
    .addr(smp1_addr),
    .din(smp1_din),
    .dout(smp1_dout),
    .bist_en(bist_en[1]),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data[0]}})
  );

  sram_1p_256x32 u_smp_mem2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(smp2_men),
    .wen(smp2_wen),
    .ren(smp2_ren),
    .addr(smp2_addr),
    .din(smp2_din),
    .dout(smp2_dout),
    .bist_en(bist_en[2]),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data[0]}})
  );

  sram_1p_256x32 u_smp_mem3 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(smp3_men),
    .wen(smp3_wen),
    .ren(smp3_ren),
    .addr(smp3_addr),
    .din(smp3_din),
    .dout(smp3_dout),
    .bist_en(bist_en[3]),
    .bist_men(bist_men[3]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data[1]}})
  );

  sram_1p_256x32 u_chn_mem0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(chn0_men),
    .wen(chn0_wen),
    .ren(chn0_ren),
    .addr(chn0_addr),
    .din(chn0_din),
    .dout(chn0_dout),
    .bist_en(bist_en[4]),
    .bist_men(bist_men[4]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data[1]}})
  );

  sram_1p_256x32 u_chn_mem1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(chn1_men),
    .wen(chn1_wen),
    .ren(chn1_ren),
    .addr(chn1_addr),
    .din(chn1_din),
    .dout(chn1_dout),
    .bist_en(bist_en[5]),
    .bist_men(bist_men[5]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data[1]}})
  );

  sram_1p_256x32 u_chn_mem2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(chn2_men),
    .wen(chn2_wen),
    .ren(chn2_ren),
    .addr(chn2_addr),
    .din(chn2_din),
    .dout(chn2_dout),
    .bist_en(bist_en[6]),
    .bist_men(bist_men[6]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data[2]}})
  );

  sram_1p_256x32 u_chn_mem3 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(chn3_men),
    .wen(chn3_wen),
    .ren(chn3_ren),
    .addr(chn3_addr),
    .din(chn3_din),
    .dout(chn3_dout),
    .bist_en(bist_en[7]),
    .bist_men(bist_men[7]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data[2]}})
  );

  sram_2p_256x32 u_fft_dly0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .a_men(d0a_men),
    .a_wen(d0a_wen),
    .a_addr(d0a_addr),
    .a_din(d0a_din),
    .a_dout(d0a_dout),
    .a_bist_en(bist_en[8]),
    .a_bist_men(bist_men[8]),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din({32{bist_data[2]}}),
    .b_men(d0b_men),
    .b_ren(d0b_ren),
    .b_addr(d0b_addr),
    .b_dout(d0b_dout),
    .b_bist_en(bist_en[8]),
    .b_bist_men(bist_b_men[0]),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .b_bist_addr(bist_addr),
    .b_bist_din({32{bist_b_data[0]}})
  );

  sram_2p_256x32 u_fft_dly1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .a_men(d1a_men),
    .a_wen(d1a_wen),
    .a_addr(d1a_addr),
    .a_din(d1a_din),
    .a_dout(d1a_dout),
    .a_bist_en(bist_en[9]),
    .a_bist_men(bist_men[9]),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din({32{bist_data[3]}}),
    .b_men(d1b_men),
    .b_ren(d1b_ren),
    .b_addr(d1b_addr),
    .b_dout(d1b_dout),
    .b_bist_en(bist_en[9]),
    .b_bist_men(bist_b_men[1]),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .b_bist_addr(bist_addr),
    .b_bist_din({32{bist_b_data[1]}})
  );

  sram_1p_256x64 u_surv0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(s0_men),
    .wen(s0_wen),
    .ren(s0_ren),
    .addr(s0_addr),
    .din(s0_din),
    .dout(s0_dout),
    .bist_en(bist_en[10]),
    .bist_men(bist_men[10]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data[3]}})
  );

  sram_1p_256x64 u_surv1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(s1_men),
    .wen(s1_wen),
    .ren(s1_ren),
    .addr(s1_addr),
    .din(s1_din),
    .dout(s1_dout),
    .bist_en(bist_en[11]),
    .bist_men(bist_men[11]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data[3]}})
  );

  mbist_ctrl u_mbist_ctrl (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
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
    .smp_dout({smp3_dout, smp2_dout, smp1_dout, smp0_dout}),
    .chn_dout({chn3_dout, chn2_dout, chn1_dout, chn0_dout}),
    .dly_a_dout({d1a_dout, d0a_dout}),
    .dly_b_dout({d1b_dout, d0b_dout}),
    .surv_dout({s1_dout, s0_dout}),
    .br_valid(br_valid),
    .br_sop(br_sop),
    .br_last(br_last),
    .br_data(br_data),
    .br_ready(br_ready),
    .bist_status(bist_status),
    .bist_done(bist_done),
    .bist_pass(bist_pass)
  );

  // host link
  host_rx u_host_rx (
    .host_clk(host_clk_sel),
    .host_rst_n(host_domain_rst_n),
    .test_mode(test_mode),
    .host_rx_valid(host_rx_valid),
    .host_rx_data(host_rx_data),
    .host_rx_ready(host_rx_ready),
    .clk(core_clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready)
  );

  cfg_regs u_cfg_regs (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rd_valid(rd_valid),
    .rd_sop(rd_sop),
    .rd_last(rd_last),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .chan_en(chan_en),
    .option(option),
    .blank_thr(blank_thr),
    .stf_thr(stf_thr),
    .soft_shift(soft_shift),
    .bist_start(bist_start),
    .bist_status(bist_status),
    .frame_ok(frame_ok),
    .hdr_err(hdr_err),
    .blank_pulse(blank_pulse)
  );

  host_tx u_host_tx (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .dp_valid(dp_valid),
    .dp_sop(dp_sop),
    .dp_last(dp_last),
    .dp_data(dp_data),
    .dp_ready(dp_ready),
    .rd_valid(rd_valid),
    .rd_sop(rd_sop),
    .rd_last(rd_last),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .br_valid(br_valid),
    .br_sop(br_sop),
    .br_last(br_last),
    .br_data(br_data),
    .br_ready(br_ready),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .host_up_pulse(host_up_pulse),
    .host_in_reset(host_in_reset),
    .host_clk(host_clk_sel),
    .host_rst_n(host_domain_rst_n),
    .host_tx_valid(host_tx_valid),
    .host_tx_sop(host_tx_sop),
    .host_tx_data(tx_data),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass)
  );

  // scan chains leave on the transmit data pads
  assign scan_out = '0;
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
    scan_out_mux u_scan_out_mux (
      .func_data (tx_data[bit_index]),
      .scan_data (scan_out[bit_index]),
      .test_mode (test_mode),
      .data_out  (host_tx_data[bit_index])
    );
  end

endmodule
