module pass_sched #(
  parameter int ACS_UNITS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic fe_wr_valid,
  input  logic [1:0] fe_wr_chan,
  input  logic [7:0] fe_wr_addr,
  input  logic [31:0] fe_wr_data,
  input  logic sym_valid,
  input  logic [1:0] sym_chan,
  input  logic [11:0] sym_slot,
  input  logic sym_half,
  input  logic [3:0] chan_en,
  input  logic [3:0] option,
  input  logic [4:0] soft_shift,
  input  logic bist_req,
  input  logic dp_ready,

  output logic [3:0] fe_stop,
  output logic fe_halt,
  output logic bist_ack,
  output logic dp_valid,
  output logic dp_sop,
  output logic dp_last,
  output logic [7:0] dp_data,
  output logic [3:0] frame_ok,
  output logic [3:0] hdr_err,

  output logic smp0_men,
  output logic smp0_wen,
  output logic smp0_ren,
  output logic [7:0] smp0_addr,
  output logic [31:0] smp0_din,
  input  logic [31:0] smp0_dout,
  output logic smp1_men,
  output logic smp1_wen,
  output logic smp1_ren,
  output logic [7:0] smp1_addr,
  output logic [31:0] smp1_din,
  input  logic [31:0] smp1_dout,
  output logic smp2_men,
  output logic smp2_wen,
  output logic smp2_ren,
  output logic [7:0] smp2_addr,
  output logic [31:0] smp2_din,
  input  logic [31:0] smp2_dout,
  output logic smp3_men,
  output logic smp3_wen,
  output logic smp3_ren,
  output logic [7:0] smp3_addr,
  output logic [31:0] smp3_din,
  input  logic [31:0] smp3_dout,

  output logic chn0_men,
  output logic chn0_wen,
  output logic chn0_ren,
  output logic [7:0] chn0_addr,
  output logic [31:0] chn0_din,
  input  logic [31:0] chn0_dout,
  output logic chn1_men,
  output logic chn1_wen,
  output logic chn1_ren,
  output logic [7:0] chn1_addr,
  output logic [31:0] chn1_din,
  input  logic [31:0] chn1_dout,
  output logic chn2_men,
  output logic chn2_wen,
  output logic chn2_ren,
  output logic [7:0] chn2_addr,
  output logic [31:0] chn2_din,
  input  logic [31:0] chn2_dout,
  output logic chn3_men,
  output logic chn3_wen,
  output logic chn3_ren,
  output logic [7:0] chn3_addr,
  output logic [31:0] chn3_din,
  input  logic [31:0] chn3_dout,

  output logic d0a_men,
  output logic d0a_wen,
  output logic [7:0] d0a_addr,
  output logic [31:0] d0a_din,
  output logic d0b_men,
  output logic d0b_ren,
  output logic [7:0] d0b_addr,
  input  logic [31:0] d0b_dout,
  output logic d1a_men,
  output logic d1a_wen,
  output logic [7:0] d1a_addr,
  output logic [31:0] d1a_din,
  output logic d1b_men,
  output logic d1b_ren,
  output logic [7:0] d1b_addr,
  input  logic [31:0] d1b_dout,

  output logic s0_men,
  output logic s0_wen,
  output logic s0_ren,
  output logic [7:0] s0_addr,
  output logic [63:0] s0_din,
  input  logic [63:0] s0_dout,
  output logic s1_men,
  output logic s1_wen,
  output logic s1_ren,
  output logic [7:0] s1_addr,
  output logic [63:0] s1_din,
  input  logic [63:0] s1_dout
);

  typedef enum logic [2:0] {
    IDLE,
    FFT_WAIT,
    FFT_RUN,
    DEC_WAIT,
    DEC_RUN,
    INV_WAIT,
    INV_RUN
  } stage_t;

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    ABORT,
    QUIET,
    ACK
  } bist_t;

  localparam logic [2:0] KIND_SYMBOL = 3'd1;
  localparam logic [2:0] KIND_LAST = 3'd2;
  localparam logic [2:0] KIND_HEADER = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;
  localparam logic [2:0] KIND_ABORT = 3'd5;

  function automatic logic [8:0] data_bits(input logic opt, input logic [2:0] mcs);
    logic [8:0] n;
    case (mcs)
      3'd0: n = 9'd12;
      3'd1: n = 9'd24;
      3'd2: n = 9'd48;
      3'd3: n = 9'd96;
      3'd4: n = 9'd144;
      3'd5: n = 9'd192;
      default: n = 9'd288;
    endcase
    return opt ? n >> 1 : n;
  endfunction

  // fft
  logic fft_in_valid;
  logic fft_in_first;
  logic fft_in_inverse;
  logic signed [15:0] fft_in_re;
  logic signed [15:0] fft_in_im;
  logic [7:0] fft_in_tag;
  logic fft_out_valid;
  // frames are delimited by the tag and out_last
  /* verilator lint_off UNUSEDSIGNAL */
  logic fft_out_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic fft_out_last;
  logic fft_out_inverse;
  logic [6:0] fft_out_bin;
  logic signed [19:0] fft_out_re;
  logic signed [19:0] fft_out_im;
  logic [7:0] fft_out_tag;

  // feed
  logic feed_job_valid;
  logic feed_job_inverse;
  logic [1:0] feed_job_chan;
  logic feed_job_half;
  logic [7:0] feed_job_tag;
  logic feed_take;
  logic feed_idle;
  logic feed_rd_req;
  logic [1:0] feed_rd_chan;
  logic [7:0] feed_rd_addr;
  logic feed_rd_gnt;
  logic feed_rd_rvalid;
  logic [29:0] feed_rd_data;
  logic remap_start;
  logic remap_valid;
  logic signed [15:0] remap_re;
  logic signed [15:0] remap_im;
  logic remap_pop;

  // equalizer
  logic eq_y_valid;
  logic fwd_done;
  logic [1:0] fwd_done_chan;
  logic eq_f_req;
  logic eq_f_we;
  logic [1:0] eq_f_chan;
  logic [7:0] eq_f_addr;
  logic [31:0] eq_f_wdata;
  logic eq_f_gnt;
  logic eq_f_rvalid;
  logic [31:0] eq_f_rdata;
  logic eq_r_req;
  logic [1:0] eq_r_chan;
  logic [7:0] eq_r_addr;
  logic eq_r_gnt;
  logic eq_r_rvalid;
  logic [31:0] eq_r_rdata;
  logic eq_busy;

  // write-back
  logic wb_y_valid;
  logic wb_space;
  logic wb_req;
  logic wb_we;
  logic [1:0] wb_chan;
  logic [7:0] wb_addr;
  logic [31:0] wb_wdata;
  logic wb_gnt;
  logic wb_rvalid;
  logic wb_rflag;
  logic wb_done;
  logic [1:0] wb_done_chan;
  logic wb_busy;

  // decoder
  logic vit_job_valid;
  logic vit_job_ready;
  logic head_valid_q;
  logic [1:0] head_q;
  logic job_loaded;
  logic head_settled;
  logic [1:0] job_chan;
  logic [1:0] job_pass;
  logic job_opt;
  logic [2:0] job_mcs;
  logic [8:0] job_steps;
  logic [8:0] job_tokens;
  logic [5:0] job_discard;
  logic [5:0] job_window;
  logic [5:0] job_replay;
  logic job_zero;
  logic job_snap_load;
  logic job_snap_save;
  logic job_tb_zero;
  logic job_direct;
  logic vit_soft_valid;
  logic vit_soft_ready;
  logic signed [4:0] vit_soft_a;
  logic signed [4:0] vit_soft_b;
  logic bit_valid;
  logic bit_ready;
  logic bit_data;
  logic bit_last;
  logic release_space;
  logic release_valid;
  logic release_data;
  logic [8:0] release_index;
  logic release_last;
  logic state_valid;
  logic [5:0] state_value;
  logic state_empty;
  // the job tag carries pass and channel in its low four bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] bit_tag;
  logic [7:0] release_tag;
  logic [7:0] state_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic vit_cm_req;
  logic vit_cm_we;
  logic [1:0] vit_cm_chan;
  logic [7:0] vit_cm_addr;
  logic [31:0] vit_cm_wdata;
  logic vit_cm_gnt;
  logic vit_cm_rvalid;
  logic [31:0] vit_cm_rdata;
  logic vit_busy;

  logic deint_job_ready;
  logic deint_req;
  logic deint_we;
  logic [1:0] deint_chan;
  logic [7:0] deint_addr;
  logic [31:0] deint_wdata;
  logic deint_gnt;
  logic deint_rvalid;
  logic [31:0] deint_rdata;
  logic deint_busy;

  logic reenc_valid;
  logic reenc_ready;
  logic reenc_req;
  logic [1:0] reenc_chan;
  logic [7:0] reenc_addr;
  logic [31:0] reenc_wdata;
  logic reenc_gnt;
  logic reenc_done;
  logic [1:0] reenc_done_chan;
  logic reenc_busy;

  logic hdr_valid;
  logic hdr_ready;
  logic hdr_done;
  logic [1:0] hdr_done_chan;
  logic hdr_result;
  logic hdr_result_ok;
  logic [2:0] hdr_result_mcs;
  logic [10:0] hdr_result_length;
  logic [1:0] hdr_result_seed;
  logic [11:0] hdr_result_nsym;
  logic [143:0] header_bits;

  logic pay_done;
  logic [1:0] pay_done_chan;
  logic [8:0] pay_done_count;
  logic [3:0] packet_pending;
  logic dp_req;
  logic dp_we;
  logic [1:0] dp_chan;
  logic [7:0] dp_addr;
  logic [31:0] dp_wdata;
  logic dp_gnt;
  logic dp_rvalid;
  logic [31:0] dp_rdata;
  logic dp_busy;

  // channel state
  bist_t bist_state;
  logic halting;

  logic [3:0] frame;
  logic [3:0] opt;
  logic [3:0] header_ok;
  logic [3:0] stopped;
  logic [3:0] pend;
  logic [3:0] pend_half;
  logic [3:0] half;
  logic [3:0] fft_busy;
  logic [3:0] dec_busy;
  logic [2:0] mcs [4];
  logic [10:0] length [4];
  logic [1:0] seed [4];
  logic [11:0] nsym [4];
  logic [11:0] reported [4];
  logic [11:0] pend_slot [4];
  logic [11:0] slot [4];
  logic [1:0] pass [4];
  logic [5:0] hist [4];
  logic [5:0] replay [4];
  logic [3:0] snap;
  logic [13:0] left [4];
  stage_t stage [4];

  // per channel view of the symbol in hand
  logic [3:0] is_ltf;
  logic [3:0] is_header;
  logic [3:0] first_header;
  logic [3:0] last_header;
  logic [3:0] first_payload;
  logic [3:0] last_payload;
  logic [11:0] last_slot [4];
  logic [11:0] first_payload_slot [4];
  logic [2:0] use_mcs [4];
  logic [2:0] mode [4];
  logic [8:0] steps [4];
  logic [7:0] symbol_number [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      first_payload_slot[c] = opt[c] ? 12'd8 : 12'd5;
      last_slot[c] = first_payload_slot[c] + nsym[c] - 12'd1;
      is_ltf[c] = (slot[c] <= 12'd1);
      is_header[c] = !is_ltf[c] && (slot[c] < first_payload_slot[c]);
      first_header[c] = (slot[c] == 12'd2);
      last_header[c] = (slot[c] == first_payload_slot[c] - 12'd1);
      first_payload[c] = (slot[c] == first_payload_slot[c]);
      last_payload[c] = !is_ltf[c] && !is_header[c] && (slot[c] == last_slot[c]);
      use_mcs[c] = is_header[c] ? 3'd0 : mcs[c];
      if (slot[c] == 12'd0) begin
        mode[c] = 3'd0;
      end else if (slot[c] == 12'd1) begin
        mode[c] = 3'd1;
      end else if (use_mcs[c] <= 3'd1) begin
        mode[c] = 3'd2;
      end else if (use_mcs[c] <= 3'd4) begin
        mode[c] = 3'd3;
      end else begin
        mode[c] = 3'd4;
      end
      steps[c] = data_bits(opt[c], use_mcs[c]);
      symbol_number[c] = 8'(slot[c] - first_payload_slot[c]);
    end
  end

  // events per channel
  logic [3:0] ev_report;
  logic [3:0] ev_fft_take;
  logic [3:0] ev_fwd_done;
  logic [3:0] ev_dec_take;
  logic [3:0] ev_reenc_done;
  logic [3:0] ev_wb_done;
  logic [3:0] ev_pay_done;
  logic [3:0] ev_hdr_done;
  logic [3:0] ev_hdr_result;
  logic [3:0] ev_state;
  logic [3:0] ev_abort;
  logic [3:0] start;
  logic [3:0] drop;
  logic [3:0] stop_now;
  logic fft_head_valid;
  logic [1:0] fft_head;
  logic dec_head_valid;
  logic [1:0] dec_head;
  logic vit_take;
  logic [1:0] bit_chan;
  logic [1:0] bit_pass;
  logic [1:0] state_chan;
  logic [1:0] state_pass;

  assign vit_take = vit_job_valid && vit_job_ready;
  assign bit_chan = bit_tag[1:0];
  assign bit_pass = bit_tag[3:2];
  assign state_chan = state_tag[1:0];
  assign state_pass = state_tag[3:2];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ev_report[c] = sym_valid && (sym_chan == 2'(c)) && !halting;
      ev_fft_take[c] = feed_take && (fft_head == 2'(c));
      ev_fwd_done[c] = fwd_done && (fwd_done_chan == 2'(c));
      ev_dec_take[c] = vit_take && (dec_head == 2'(c));
      ev_reenc_done[c] = reenc_done && (reenc_done_chan == 2'(c));
      ev_wb_done[c] = wb_done && (wb_done_chan == 2'(c));
      // a third pass that releases no bit ends with its start state
      ev_state[c] = state_valid && (state_pass == 2'd3) && (state_chan == 2'(c));
      ev_pay_done[c] = (pay_done && (pay_done_chan == 2'(c))) || (ev_state[c] && state_empty && !is_header[c]);
      ev_hdr_done[c] = (hdr_done && (hdr_done_chan == 2'(c))) || (ev_state[c] && state_empty && is_header[c]);
      ev_hdr_result[c] = hdr_result && (hdr_done_chan == 2'(c));
      ev_abort[c] = (bist_state == ABORT) && frame[c] && !packet_pending[c];
      // the next symbol's passes write the tone words that hold the packet
      start[c] = (stage[c] == IDLE) && pend[c] && frame[c] && chan_en[c] && !fft_busy[c] && !dec_busy[c] && !halting &&
                 !packet_pending[c];
      drop[c] = (halting || !chan_en[c]) &&
                (pend[c] || stage[c] == FFT_WAIT || stage[c] == DEC_WAIT || stage[c] == INV_WAIT) ||
                (!chan_en[c] && frame[c]);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic load;
    logic cut;
    logic [11:0] new_last;
    logic chan_gclk;
    logic frame_q;
    logic opt_q;
    logic header_ok_q;
    logic stopped_q;
    logic pend_q;
    logic pend_half_q;
    logic half_q;
    logic fft_busy_q;
    logic dec_busy_q;
    logic [2:0] mcs_q;
    logic [10:0] length_q;
    logic [1:0] seed_q;
    logic [11:0] nsym_q;
    logic [11:0] reported_q;
    logic [11:0] pend_slot_q;
    logic [11:0] slot_q;
    logic [1:0] pass_q;
    logic [5:0] hist_q;
    logic [5:0] replay_q;
    logic snap_q;
    logic [13:0] left_q;
    stage_t stage_q;

    assign frame[c] = frame_q;
    assign opt[c] = opt_q;
    assign header_ok[c] = header_ok_q;
    assign stopped[c] = stopped_q;
    assign pend[c] = pend_q;
    assign pend_half[c] = pend_half_q;
    assign half[c] = half_q;
    assign fft_busy[c] = fft_busy_q;
    assign dec_busy[c] = dec_busy_q;
    assign mcs[c] = mcs_q;
    assign length[c] = length_q;
    assign seed[c] = seed_q;
    assign nsym[c] = nsym_q;
    assign reported[c] = reported_q;
    assign pend_slot[c] = pend_slot_q;
    assign slot[c] = slot_q;
    assign pass[c] = pass_q;
    assign hist[c] = hist_q;
    assign replay[c] = replay_q;
    assign snap[c] = snap_q;
    assign left[c] = left_q;
    assign stage[c] = stage_q;

    assign cut = halting || !chan_en[c] || !frame[c];
    assign new_last = (opt[c] ? 12'd7 : 12'd4) + hdr_result_nsym;

    // frame end, header error or channel off returns the front end to its search
    assign stop_now[c] = frame[c] && !stopped[c] &&
                         ((ev_report[c] && sym_slot != 12'd0 && header_ok[c] && sym_slot == last_slot[c]) ||
                          (ev_hdr_result[c] && (!hdr_result_ok || reported[c] >= new_last)) ||
                          !chan_en[c]);
    assign load = ev_report[c] || ev_fft_take[c] || ev_fwd_done[c] || ev_dec_take[c] || ev_reenc_done[c] ||
                  ev_wb_done[c] || ev_pay_done[c] || ev_hdr_done[c] || ev_state[c] || ev_abort[c] ||
                  start[c] || drop[c];

    clk_gate u_gate_chan (
      .clk(clk),
      .en(load),
      .test_en(test_mode),
      .gclk(chan_gclk)
    );

    always_ff @(posedge chan_gclk or negedge rst_n) begin
      if (!rst_n) begin
        frame_q <= 1'b0;
        opt_q <= 1'b0;
        header_ok_q <= 1'b0;
        stopped_q <= 1'b0;
        pend_q <= 1'b0;
        pend_half_q <= 1'b0;
        half_q <= 1'b0;
        fft_busy_q <= 1'b0;
        dec_busy_q <= 1'b0;
        mcs_q <= '0;
        length_q <= '0;
        seed_q <= '0;
        nsym_q <= '0;
        reported_q <= '0;
        pend_slot_q <= '0;
        slot_q <= '0;
        pass_q <= '0;
        hist_q <= '0;
        replay_q <= '0;
        snap_q <= 1'b0;
        left_q <= '0;
        stage_q <= IDLE;
      end else begin
        // jobs inside an engine
        if (ev_fft_take[c]) begin
          fft_busy_q <= 1'b1;
        end else if (ev_fwd_done[c] || ev_wb_done[c]) begin
          fft_busy_q <= 1'b0;
        end
        if (ev_dec_take[c]) begin
          dec_busy_q <= 1'b1;
        end else if (ev_reenc_done[c] || ev_pay_done[c] || ev_hdr_done[c]) begin
          dec_busy_q <= 1'b0;
        end

        // encoder history from the third pass's start state, and the replay of the next
        if (ev_state[c]) begin
          hist_q <= state_value;
        end
        if (ev_dec_take[c] && pass[c] == 2'd3) begin
          replay_q <= job_snap_save ? job_window : job_steps[5:0];
          snap_q <= job_snap_save;
        end

        // passes of the symbol in hand
        case (stage[c])
          FFT_WAIT: begin
            if (ev_fft_take[c]) begin
              stage_q <= FFT_RUN;
            end else if (drop[c]) begin
              stage_q <= IDLE;
            end
          end
          INV_WAIT: begin
            if (ev_fft_take[c]) begin
              stage_q <= INV_RUN;
            end else if (drop[c]) begin
              stage_q <= IDLE;
            end
          end
          DEC_WAIT: begin
            if (ev_dec_take[c]) begin
              stage_q <= DEC_RUN;
            end else if (drop[c]) begin
              stage_q <= IDLE;
            end
          end
          FFT_RUN: begin
            if (ev_fwd_done[c]) begin
              if (is_ltf[c] || cut) begin
                stage_q <= IDLE;
              end else begin
                stage_q <= DEC_WAIT;
              end
            end
          end
          DEC_RUN: begin
            if (ev_reenc_done[c]) begin
              if (cut) begin
                stage_q <= IDLE;
              end else begin
                stage_q <= INV_WAIT;
              end
            end else if (ev_pay_done[c] || ev_hdr_done[c]) begin
              stage_q <= IDLE;
            end
          end
          INV_RUN: begin
            if (ev_wb_done[c]) begin
              if (cut) begin
                stage_q <= IDLE;
              end else begin
                stage_q <= FFT_WAIT;
              end
              pass_q <= pass[c] + 2'd1;
            end
          end
          default: begin
            if (start[c]) begin
              stage_q <= FFT_WAIT;
              pass_q <= 2'd1;
              slot_q <= pend_slot[c];
              half_q <= pend_half[c];
              if (pend_slot[c] == 12'd2 || pend_slot[c] == first_payload_slot[c]) begin
                hist_q <= '0;
                replay_q <= '0;
                snap_q <= 1'b0;
              end
            end
          end
        endcase

        if (start[c] || drop[c]) begin
          pend_q <= 1'b0;
        end

        // slot reports
        if (ev_report[c]) begin
          if (sym_slot == 12'd0) begin
            frame_q <= chan_en[c];
            opt_q <= option[c];
            header_ok_q <= 1'b0;
            stopped_q <= 1'b0;
            reported_q <= '0;
            pend_q <= chan_en[c];
            pend_slot_q <= '0;
            pend_half_q <= sym_half;
          end else if (frame[c]) begin
            reported_q <= sym_slot;
            if (!header_ok[c] || sym_slot <= last_slot[c]) begin
              pend_q <= 1'b1;
              pend_slot_q <= sym_slot;
              pend_half_q <= sym_half;
            end
          end
        end

        // header outcome
        if (ev_hdr_result[c]) begin
          if (hdr_result_ok) begin
            header_ok_q <= 1'b1;
            mcs_q <= hdr_result_mcs;
            length_q <= hdr_result_length;
            seed_q <= hdr_result_seed;
            nsym_q <= hdr_result_nsym;
            left_q <= {hdr_result_length, 3'b000} + 14'd6;
            if (pend[c] && pend_slot[c] > new_last) begin
              pend_q <= 1'b0;
            end
          end else begin
            frame_q <= 1'b0;
            pend_q <= 1'b0;
          end
        end

        // payload symbol sent
        if (ev_pay_done[c]) begin
          left_q <= left[c] - 14'(steps[c]);
          if (last_payload[c]) begin
            frame_q <= 1'b0;
          end
        end

        if (stop_now[c]) begin
          stopped_q <= 1'b1;
        end
        if (ev_abort[c] || !chan_en[c]) begin
          frame_q <= 1'b0;
        end
      end
    end
  end

  // jobs in the order they became ready
  logic [3:0] fft_ready;
  logic [3:0] dec_ready;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fft_ready[c] = (stage[c] == FFT_WAIT || stage[c] == INV_WAIT) && !halting;
      dec_ready[c] = (stage[c] == DEC_WAIT) && !halting;
    end
  end

  ready_queue u_fft_queue (
    .clk(clk),
    .rst_n(rst_n),
    .ready(fft_ready),
    .head_valid(fft_head_valid),
    .head_chan(fft_head)
  );

  ready_queue u_dec_queue (
    .clk(clk),
    .rst_n(rst_n),
    .ready(dec_ready),
    .head_valid(dec_head_valid),
    .head_chan(dec_head)
  );

  // fft engine
  assign feed_job_valid = fft_head_valid && fft_ready[fft_head];
  assign feed_job_inverse = (stage[fft_head] == INV_WAIT);
  assign feed_job_chan = fft_head;
  assign feed_job_half = half[fft_head];
  assign feed_job_tag = {1'b1, half[fft_head], opt[fft_head], mode[fft_head], fft_head};

  fft_feed u_feed (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .job_valid(feed_job_valid),
    .job_inverse(feed_job_inverse),
    .job_chan(feed_job_chan),
    .job_half(feed_job_half),
    .job_tag(feed_job_tag),
    .job_take(feed_take),
    .out_ok(wb_space),
    .rd_req(feed_rd_req),
    .rd_chan(feed_rd_chan),
    .rd_addr(feed_rd_addr),
    .rd_gnt(feed_rd_gnt),
    .rd_rvalid(feed_rd_rvalid),
    .rd_data(feed_rd_data),
    .remap_start(remap_start),
    .remap_valid(remap_valid),
    .remap_re(remap_re),
    .remap_im(remap_im),
    .remap_pop(remap_pop),
    .in_valid(fft_in_valid),
    .in_first(fft_in_first),
    .in_inverse(fft_in_inverse),
    .in_re(fft_in_re),
    .in_im(fft_in_im),
    .in_tag(fft_in_tag),
    .out_valid(fft_out_valid),
    .out_last(fft_out_last),
    .out_real(fft_out_tag[7]),
    .idle(feed_idle)
  );

  fft128 u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(fft_in_valid),
    .in_first(fft_in_first),
    .in_inverse(fft_in_inverse),
    .in_re(fft_in_re),
    .in_im(fft_in_im),
    .in_tag(fft_in_tag),
    .out_valid(fft_out_valid),
    .out_first(fft_out_first),
    .out_last(fft_out_last),
    .out_inverse(fft_out_inverse),
    .out_bin(fft_out_bin),
    .out_re(fft_out_re),
    .out_im(fft_out_im),
    .out_tag(fft_out_tag),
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
    .d1b_dout(d1b_dout)
  );

  // frames of zero blocks carry tag bit 7 low and are ignored
  assign eq_y_valid = fft_out_valid && fft_out_tag[7] && !fft_out_inverse;
  assign wb_y_valid = fft_out_valid && fft_out_tag[7] && fft_out_inverse;

  eq_demap u_eq (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .soft_shift(soft_shift),
    .y_valid(eq_y_valid),
    .y_last(fft_out_last),
    .y_bin(fft_out_bin),
    .y_re(fft_out_re),
    .y_im(fft_out_im),
    .y_tag(fft_out_tag[5:0]),
    .fwd_done(fwd_done),
    .fwd_done_chan(fwd_done_chan),
    .f_req(eq_f_req),
    .f_we(eq_f_we),
    .f_chan(eq_f_chan),
    .f_addr(eq_f_addr),
    .f_wdata(eq_f_wdata),
    .f_gnt(eq_f_gnt),
    .f_rvalid(eq_f_rvalid),
    .f_rdata(eq_f_rdata),
    .remap_start(remap_start),
    .remap_chan(fft_head),
    .remap_opt(opt[fft_head]),
    .remap_mcs(use_mcs[fft_head]),
    .remap_valid(remap_valid),
    .remap_re(remap_re),
    .remap_im(remap_im),
    .remap_pop(remap_pop),
    .r_req(eq_r_req),
    .r_chan(eq_r_chan),
    .r_addr(eq_r_addr),
    .r_gnt(eq_r_gnt),
    .r_rvalid(eq_r_rvalid),
    .r_rdata(eq_r_rdata),
    .busy(eq_busy)
  );

  smp_wb u_wb (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .y_valid(wb_y_valid),
    .y_last(fft_out_last),
    .y_bin(fft_out_bin),
    .y_re(fft_out_re),
    .y_im(fft_out_im),
    .y_chan(fft_out_tag[1:0]),
    .y_half(fft_out_tag[6]),
    .space_ok(wb_space),
    .req(wb_req),
    .we(wb_we),
    .chan(wb_chan),
    .addr(wb_addr),
    .wdata(wb_wdata),
    .gnt(wb_gnt),
    .rvalid(wb_rvalid),
    .rflag(wb_rflag),
    .done(wb_done),
    .done_chan(wb_done_chan),
    .busy(wb_busy)
  );

  // decoder engine, the third pass with its replay
  logic third_now;
  logic [5:0] window_now;
  logic [5:0] replay_now;
  logic [8:0] steps_now;
  logic [8:0] tokens_now;
  logic [5:0] discard_now;
  logic snap_save_now;
  logic snap_load_now;
  logic zero_now;
  logic tb_zero_now;
  logic direct_now;
  logic job_gclk;

  always_comb begin
    third_now = (pass[head_q] == 2'd3);
    window_now = ((use_mcs[head_q] == 3'd4) || (use_mcs[head_q] == 3'd6)) ? 6'd54 : 6'd36;
    replay_now = third_now ? replay[head_q] : 6'd0;
    steps_now = 9'(replay_now) + steps[head_q];
    tokens_now = (third_now && last_payload[head_q]) ? 9'(replay_now) + left[head_q][8:0] : steps_now;
    if (!third_now || last_header[head_q]) begin
      discard_now = 6'd0;
    end else if (last_payload[head_q]) begin
      discard_now = 6'd6;
    end else begin
      discard_now = window_now;
    end
    snap_save_now = third_now && (steps_now > 9'(window_now));
    snap_load_now = third_now && snap[head_q];
    zero_now = third_now ? !snap[head_q] : (first_header[head_q] || first_payload[head_q]);
    tb_zero_now = last_header[head_q] || (third_now && last_payload[head_q]);
    direct_now = third_now && !last_header[head_q];
  end

  // The head and then its job are registered, to keep the queue and the slot decode apart, and
  // the job is taken once the head has stayed for two cycles. A waiting channel's state does not
  // change, so the registered job is that of the take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_q <= '0;
    end else begin
      head_valid_q <= dec_head_valid;
      head_q <= dec_head;
    end
  end

  clk_gate u_gate_job (
    .clk(clk),
    .en(head_valid_q),
    .test_en(test_mode),
    .gclk(job_gclk)
  );

  always_ff @(posedge job_gclk or negedge rst_n) begin
    if (!rst_n) begin
      job_chan <= '0;
      job_pass <= '0;
      job_opt <= 1'b0;
      job_mcs <= '0;
      job_steps <= '0;
      job_tokens <= '0;
      job_discard <= '0;
      job_window <= '0;
      job_replay <= '0;
      job_zero <= 1'b0;
      job_snap_load <= 1'b0;
      job_snap_save <= 1'b0;
      job_tb_zero <= 1'b0;
      job_direct <= 1'b0;
    end else begin
      job_chan <= head_q;
      job_pass <= pass[head_q];
      job_opt <= opt[head_q];
      job_mcs <= use_mcs[head_q];
      job_steps <= steps_now;
      job_tokens <= tokens_now;
      job_discard <= discard_now;
      job_window <= window_now;
      job_replay <= replay_now;
      job_zero <= zero_now;
      job_snap_load <= snap_load_now;
      job_snap_save <= snap_save_now;
      job_tb_zero <= tb_zero_now;
      job_direct <= direct_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_loaded <= 1'b0;
    end else begin
      job_loaded <= head_valid_q;
    end
  end

  assign head_settled = job_loaded && (job_chan == dec_head);
  assign vit_job_valid = dec_head_valid && dec_ready[dec_head] && deint_job_ready && head_settled;

  always @(posedge clk) begin
    assert (!(vit_take && (head_q != dec_head)));
    assert (!(vit_take && ({job_pass, job_opt, job_mcs, job_steps, job_tokens, job_discard, job_window, job_replay} !=
                           {pass[head_q], opt[head_q], use_mcs[head_q], steps_now, tokens_now, discard_now, window_now, replay_now})));
    assert (!(vit_take && ({job_zero, job_snap_load, job_snap_save, job_tb_zero, job_direct} !=
                           {zero_now, snap_load_now, snap_save_now, tb_zero_now, direct_now})));
  end

  deint u_deint (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .job_valid(vit_take),
    .job_ready(deint_job_ready),
    .job_chan(job_chan),
    .job_opt(job_opt),
    .job_mcs(job_mcs),
    .job_steps(job_steps),
    .job_replay(job_replay),
    .job_history(job_pass == 2'd3),
    .cm_req(deint_req),
    .cm_we(deint_we),
    .cm_chan(deint_chan),
    .cm_addr(deint_addr),
    .cm_wdata(deint_wdata),
    .cm_gnt(deint_gnt),
    .cm_rvalid(deint_rvalid),
    .cm_rdata(deint_rdata),
    .soft_valid(vit_soft_valid),
    .soft_ready(vit_soft_ready),
    .soft_a(vit_soft_a),
    .soft_b(vit_soft_b),
    .busy(deint_busy)
  );

  vit_dec #(
    .ACS_UNITS(ACS_UNITS)
  ) u_vit (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .job_valid(vit_job_valid),
    .job_ready(vit_job_ready),
    .job_steps(job_steps),
    .job_tokens(job_tokens),
    .job_discard(job_discard),
    .job_window(job_window),
    .job_zero_start(job_zero),
    .job_snap_load(job_snap_load),
    .job_snap_save(job_snap_save),
    .job_tb_zero(job_tb_zero),
    .job_direct(job_direct),
    .job_save(job_pass == 2'd3),
    .job_chan(job_chan),
    .job_tag({4'd0, job_pass, job_chan}),
    .soft_valid(vit_soft_valid),
    .soft_ready(vit_soft_ready),
    .soft_a(vit_soft_a),
    .soft_b(vit_soft_b),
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
    .cm_req(vit_cm_req),
    .cm_we(vit_cm_we),
    .cm_chan(vit_cm_chan),
    .cm_addr(vit_cm_addr),
    .cm_wdata(vit_cm_wdata),
    .cm_gnt(vit_cm_gnt),
    .cm_rvalid(vit_cm_rvalid),
    .cm_rdata(vit_cm_rdata),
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
    .busy(vit_busy)
  );

  // Bits in forward order come from passes 1 and 2 and from the third pass of the last header
  // symbol. The third pass of a payload symbol sends its bits to the packet unit.
  assign reenc_valid = bit_valid && (bit_pass != 2'd3);
  assign hdr_valid = bit_valid && (bit_pass == 2'd3);
  assign bit_ready = (bit_pass != 2'd3) ? reenc_ready : hdr_ready;

  reenc u_reenc (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bit_valid(reenc_valid),
    .bit_ready(reenc_ready),
    .bit_data(bit_data),
    .bit_last(bit_last),
    .job_chan(bit_chan),
    .job_opt(opt[bit_chan]),
    .job_mcs(use_mcs[bit_chan]),
    .job_hist(hist[bit_chan]),
    .cm_req(reenc_req),
    .cm_chan(reenc_chan),
    .cm_addr(reenc_addr),
    .cm_wdata(reenc_wdata),
    .cm_gnt(reenc_gnt),
    .done(reenc_done),
    .done_chan(reenc_done_chan),
    .busy(reenc_busy)
  );

  logic [3:0] header_clear;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      header_clear[c] = ev_report[c] && (sym_slot == 12'd0);
    end
  end

  hdr_parse u_hdr (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bit_valid(hdr_valid),
    .bit_ready(hdr_ready),
    .bit_data(bit_data),
    .bit_last(bit_last),
    .bit_chan(bit_chan),
    .clear(header_clear),
    .opt(opt),
    .done(hdr_done),
    .done_chan(hdr_done_chan),
    .result(hdr_result),
    .result_ok(hdr_result_ok),
    .result_mcs(hdr_result_mcs),
    .result_length(hdr_result_length),
    .result_seed(hdr_result_seed),
    .result_nsym(hdr_result_nsym),
    .header_bits(header_bits)
  );

  // packets
  logic [3:0] post;
  logic [11:0] post_kind;
  logic [31:0] post_symbol;
  logic [35:0] post_count;
  logic [3:0] seed_load;
  logic [7:0] seed_index;
  logic [11:0] frame_mcs;
  logic [43:0] frame_length;
  logic [7:0] frame_seed;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      post[c] = 1'b0;
      post_kind[3*c +: 3] = KIND_ABORT;
      if (ev_hdr_result[c] && frame[c] && chan_en[c]) begin
        post[c] = 1'b1;
        post_kind[3*c +: 3] = hdr_result_ok ? KIND_HEADER : KIND_ERROR;
      end else if (ev_pay_done[c] && frame[c] && chan_en[c]) begin
        post[c] = 1'b1;
        post_kind[3*c +: 3] = last_payload[c] ? KIND_LAST : KIND_SYMBOL;
      end else if (ev_abort[c]) begin
        post[c] = 1'b1;
      end
      post_symbol[8*c +: 8] = symbol_number[c];
      post_count[9*c +: 9] = (pay_done && pay_done_chan == 2'(c)) ? pay_done_count : 9'd0;
      seed_load[c] = ev_hdr_result[c] && hdr_result_ok;
      seed_index[2*c +: 2] = hdr_result_seed;
      frame_mcs[3*c +: 3] = mcs[c];
      frame_length[11*c +: 11] = length[c];
      frame_seed[2*c +: 2] = seed[c];
    end
  end

  dp_packet u_dp (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bit_valid(release_valid),
    .bit_space(release_space),
    .bit_data(release_data),
    .bit_index(release_index),
    .bit_last(release_last),
    .bit_chan(release_tag[1:0]),
    .seed_load(seed_load),
    .seed_index(seed_index),
    .done(pay_done),
    .done_chan(pay_done_chan),
    .done_count(pay_done_count),
    .post(post),
    .post_kind(post_kind),
    .post_symbol(post_symbol),
    .post_count(post_count),
    .pending(packet_pending),
    .frame_mcs(frame_mcs),
    .frame_length(frame_length),
    .frame_seed(frame_seed),
    .header_bits(header_bits),
    .cm_req(dp_req),
    .cm_we(dp_we),
    .cm_chan(dp_chan),
    .cm_addr(dp_addr),
    .cm_wdata(dp_wdata),
    .cm_gnt(dp_gnt),
    .cm_rvalid(dp_rvalid),
    .cm_rdata(dp_rdata),
    .dp_valid(dp_valid),
    .dp_sop(dp_sop),
    .dp_last(dp_last),
    .dp_data(dp_data),
    .dp_ready(dp_ready),
    .busy(dp_busy)
  );

  // memory arbitration
  logic mem_block;
  logic fe_gnt;
  logic [31:0] smp_dout [4];
  logic [31:0] chn_dout [4];
  logic [2:0] smp_gnt [4];
  logic [2:0] smp_rvalid [4];
  logic [5:0] chn_gnt [4];
  logic [5:0] chn_rvalid [4];
  logic smp_men [4];
  logic smp_wen [4];
  logic smp_ren [4];
  logic [7:0] smp_addr [4];
  logic [31:0] smp_din [4];
  logic chn_men [4];
  logic chn_wen [4];
  logic chn_ren [4];
  logic [7:0] chn_addr [4];
  logic [31:0] chn_din [4];

  assign smp_dout[0] = smp0_dout;
  assign smp_dout[1] = smp1_dout;
  assign smp_dout[2] = smp2_dout;
  assign smp_dout[3] = smp3_dout;
  assign chn_dout[0] = chn0_dout;
  assign chn_dout[1] = chn1_dout;
  assign chn_dout[2] = chn2_dout;
  assign chn_dout[3] = chn3_dout;

  // sample memory clients: front end, write-back, forward feed
  for (genvar m = 0; m < 4; m++) begin : g_smp
    logic [2:0] req;
    logic [2:0] we;

    assign req = {feed_rd_req && feed_rd_chan == 2'(m),
                  wb_req && wb_chan == 2'(m),
                  fe_wr_valid && fe_wr_chan == 2'(m)};
    assign we = {1'b0, wb_we, 1'b1};

    mem_arb #(
      .CLIENTS(3),
      .WIDTH(32)
    ) u_arb (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .block(mem_block),
      .req(req),
      .we(we),
      .addr({feed_rd_addr, wb_addr, fe_wr_addr}),
      .wdata({32'd0, wb_wdata, fe_wr_data}),
      .gnt(smp_gnt[m]),
      .rvalid(smp_rvalid[m]),
      .mem_men(smp_men[m]),
      .mem_wen(smp_wen[m]),
      .mem_ren(smp_ren[m]),
      .mem_addr(smp_addr[m]),
      .mem_din(smp_din[m])
    );
  end

  // channel memory clients: equalizer, remapper, deinterleaver, re-encoder, packets, metrics
  for (genvar m = 0; m < 4; m++) begin : g_chn
    logic [5:0] req;
    logic [5:0] we;

    assign req = {vit_cm_req && vit_cm_chan == 2'(m),
                  dp_req && dp_chan == 2'(m),
                  reenc_req && reenc_chan == 2'(m),
                  deint_req && deint_chan == 2'(m),
                  eq_r_req && eq_r_chan == 2'(m),
                  eq_f_req && eq_f_chan == 2'(m)};
    assign we = {vit_cm_we, dp_we, 1'b1, deint_we, 1'b0, eq_f_we};

    mem_arb #(
      .CLIENTS(6),
      .WIDTH(32)
    ) u_arb (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .block(mem_block),
      .req(req),
      .we(we),
      .addr({vit_cm_addr, dp_addr, reenc_addr, deint_addr, eq_r_addr, eq_f_addr}),
      .wdata({vit_cm_wdata, dp_wdata, reenc_wdata, deint_wdata, 32'd0, eq_f_wdata}),
      .gnt(chn_gnt[m]),
      .rvalid(chn_rvalid[m]),
      .mem_men(chn_men[m]),
      .mem_wen(chn_wen[m]),
      .mem_ren(chn_ren[m]),
      .mem_addr(chn_addr[m]),
      .mem_din(chn_din[m])
    );
  end

  // grants and read data back to the clients
  always_comb begin
    fe_gnt = 1'b0;
    wb_gnt = 1'b0;
    wb_rvalid = 1'b0;
    wb_rflag = 1'b0;
    feed_rd_gnt = 1'b0;
    feed_rd_rvalid = 1'b0;
    feed_rd_data = '0;
    eq_f_gnt = 1'b0;
    eq_f_rvalid = 1'b0;
    eq_f_rdata = '0;
    eq_r_gnt = 1'b0;
    eq_r_rvalid = 1'b0;
    eq_r_rdata = '0;
    deint_gnt = 1'b0;
    deint_rvalid = 1'b0;
    deint_rdata = '0;
    reenc_gnt = 1'b0;
    dp_gnt = 1'b0;
    dp_rvalid = 1'b0;
    dp_rdata = '0;
    vit_cm_gnt = 1'b0;
    vit_cm_rvalid = 1'b0;
    vit_cm_rdata = '0;
    for (int m = 0; m < 4; m++) begin
      fe_gnt = fe_gnt | smp_gnt[m][0];
      wb_gnt = wb_gnt | smp_gnt[m][1];
      feed_rd_gnt = feed_rd_gnt | smp_gnt[m][2];
      if (smp_rvalid[m][1]) begin
        wb_rvalid = 1'b1;
        wb_rflag = smp_dout[m][31];
      end
      if (smp_rvalid[m][2]) begin
        feed_rd_rvalid = 1'b1;
        feed_rd_data = smp_dout[m][29:0];
      end
      eq_f_gnt = eq_f_gnt | chn_gnt[m][0];
      eq_r_gnt = eq_r_gnt | chn_gnt[m][1];
      deint_gnt = deint_gnt | chn_gnt[m][2];
      reenc_gnt = reenc_gnt | chn_gnt[m][3];
      dp_gnt = dp_gnt | chn_gnt[m][4];
      vit_cm_gnt = vit_cm_gnt | chn_gnt[m][5];
      if (chn_rvalid[m][0]) begin
        eq_f_rvalid = 1'b1;
        eq_f_rdata = chn_dout[m];
      end
      if (chn_rvalid[m][1]) begin
        eq_r_rvalid = 1'b1;
        eq_r_rdata = chn_dout[m];
      end
      if (chn_rvalid[m][2]) begin
        deint_rvalid = 1'b1;
        deint_rdata = chn_dout[m];
      end
      if (chn_rvalid[m][4]) begin
        dp_rvalid = 1'b1;
        dp_rdata = chn_dout[m];
      end
      if (chn_rvalid[m][5]) begin
        vit_cm_rvalid = 1'b1;
        vit_cm_rdata = chn_dout[m];
      end
    end
  end

  // the front end cannot wait, and a channel never has two slots waiting
  always @(posedge clk) begin
    assert (!fe_wr_valid || fe_gnt);
    assert ((ev_report & pend & ~start & ~drop) == 4'd0);
  end

  // a packet in the tone words is never overwritten while it waits
  always @(posedge clk) begin
    assert (!(eq_f_req && eq_f_we && eq_f_gnt && eq_f_addr >= 8'd104 && eq_f_addr <= 8'd114 && packet_pending[eq_f_chan]));
    assert (!(reenc_req && reenc_gnt && reenc_addr >= 8'd104 && reenc_addr <= 8'd114 && packet_pending[reenc_chan]));
  end

  assign smp0_men = smp_men[0];
  assign smp0_wen = smp_wen[0];
  assign smp0_ren = smp_ren[0];
  assign smp0_addr = smp_addr[0];
  assign smp0_din = smp_din[0];
  assign smp1_men = smp_men[1];
  assign smp1_wen = smp_wen[1];
  assign smp1_ren = smp_ren[1];
  assign smp1_addr = smp_addr[1];
  assign smp1_din = smp_din[1];
  assign smp2_men = smp_men[2];
  assign smp2_wen = smp_wen[2];
  assign smp2_ren = smp_ren[2];
  assign smp2_addr = smp_addr[2];
  assign smp2_din = smp_din[2];
  assign smp3_men = smp_men[3];
  assign smp3_wen = smp_wen[3];
  assign smp3_ren = smp_ren[3];
  assign smp3_addr = smp_addr[3];
  assign smp3_din = smp_din[3];
  assign chn0_men = chn_men[0];
  assign chn0_wen = chn_wen[0];
  assign chn0_ren = chn_ren[0];
  assign chn0_addr = chn_addr[0];
  assign chn0_din = chn_din[0];
  assign chn1_men = chn_men[1];
  assign chn1_wen = chn_wen[1];
  assign chn1_ren = chn_ren[1];
  assign chn1_addr = chn_addr[1];
  assign chn1_din = chn_din[1];
  assign chn2_men = chn_men[2];
  assign chn2_wen = chn_wen[2];
  assign chn2_ren = chn_ren[2];
  assign chn2_addr = chn_addr[2];
  assign chn2_din = chn_din[2];
  assign chn3_men = chn_men[3];
  assign chn3_wen = chn_wen[3];
  assign chn3_ren = chn_ren[3];
  assign chn3_addr = chn_addr[3];
  assign chn3_din = chn_din[3];

  // bist entry
  logic engines_idle;
  logic hdr_busy;
  logic release_hold;

  assign halting = (bist_state != RUN);
  assign engines_idle = feed_idle && !eq_busy && !wb_busy && !deint_busy && !vit_busy && !reenc_busy &&
                        !hdr_busy && (fft_busy == 4'd0) && (dec_busy == 4'd0);
  assign hdr_busy = !hdr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state <= RUN;
      release_hold <= 1'b0;
    end else begin
      release_hold <= (bist_state == ACK) && !bist_req;
      case (bist_state)
        RUN: begin
          if (bist_req) begin
            bist_state <= DRAIN;
          end
        end
        DRAIN: begin
          if (engines_idle) begin
            bist_state <= ABORT;
          end
        end
        ABORT: begin
          if (frame == 4'd0 && packet_pending == 4'd0 && !dp_busy) begin
            bist_state <= QUIET;
          end
        end
        QUIET: begin
          bist_state <= ACK;
        end
        default: begin
          if (!bist_req) begin
            bist_state <= RUN;
          end
        end
      endcase
    end
  end

  assign mem_block = (bist_state == QUIET) || (bist_state == ACK) || release_hold;
  assign bist_ack = (bist_state == ACK);
  assign fe_halt = halting;

  // status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_stop <= '0;
      frame_ok <= '0;
      hdr_err <= '0;
    end else begin
      fe_stop <= stop_now;
      for (int c = 0; c < 4; c++) begin
        frame_ok[c] <= ev_hdr_result[c] && hdr_result_ok && frame[c] && chan_en[c];
        hdr_err[c] <= ev_hdr_result[c] && !hdr_result_ok && frame[c] && chan_en[c];
      end
    end
  end

endmodule
