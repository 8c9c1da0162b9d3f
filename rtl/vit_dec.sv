module vit_dec #(
  parameter int ACS_UNITS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              job_valid,
  output logic              job_ready,
  input  logic [8:0]        job_steps,
  input  logic [8:0]        job_tokens,
  input  logic [5:0]        job_discard,
  input  logic [5:0]        job_window,
  input  logic              job_zero_start,
  input  logic              job_snap_load,
  input  logic              job_snap_save,
  input  logic              job_tb_zero,
  input  logic              job_direct,
  input  logic              job_save,
  input  logic [1:0]        job_chan,
  input  logic [7:0]        job_tag,
  input  logic              soft_valid,
  output logic              soft_ready,
  input  logic signed [4:0] soft_a,
  input  logic signed [4:0] soft_b,
  output logic              bit_valid,
  input  logic              bit_ready,
  output logic              bit_data,
  output logic              bit_last,
  output logic [7:0]        bit_tag,
  input  logic              release_space,
  output logic              release_valid,
  output logic              release_data,
  output logic [8:0]        release_index,
  output logic              release_last,
  output logic [7:0]        release_tag,
  output logic              state_valid,
  output logic [5:0]        state_value,
  output logic              state_empty,
  output logic [7:0]        state_tag,
  output logic              cm_req,
  output logic              cm_we,
  output logic [1:0]        cm_chan,
  output logic [7:0]        cm_addr,
  output logic [31:0]       cm_wdata,
  input  logic              cm_gnt,
  input  logic              cm_rvalid,
  // bits 31:30 of a metric word are always 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       cm_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              s0_men,
  output logic              s0_wen,
  output logic              s0_ren,
  output logic [7:0]        s0_addr,
  output logic [63:0]       s0_din,
  input  logic [63:0]       s0_dout,
  output logic              s1_men,
  output logic              s1_wen,
  output logic              s1_ren,
  output logic [7:0]        s1_addr,
  output logic [63:0]       s1_din,
  input  logic [63:0]       s1_dout,
  output logic              busy
);

  localparam int GROUPS = 64 / ACS_UNITS;

  typedef enum logic [2:0] {
    METRIC_FREE,
    METRIC_END,
    METRIC_LOAD,
    METRIC_START,
    METRIC_SNAP
  } metric_t;

  // queued job
  logic        next_valid;
  logic [8:0]  next_steps;
  logic [8:0]  next_tokens;
  logic [5:0]  next_discard;
  logic [5:0]  next_window;
  logic        next_zero;
  logic        next_snap_load;
  logic        next_snap_save;
  logic        next_from_zero;
  logic        next_direct;
  logic        next_save;
  logic        next_bypass;
  logic [1:0]  next_chan;
  logic [7:0]  next_tag;
  logic        next_needs_load;
  logic        next_prepared;

  // job in the add-compare-select array
  logic        decode_run;
  logic [8:0]  decode_steps;
  logic [8:0]  decode_tokens;
  logic [5:0]  decode_discard;
  logic [5:0]  decode_window;
  logic [8:0]  decode_left;
  logic [8:0]  decode_feed;
  logic        decode_from_zero;
  logic        decode_direct;
  logic        decode_save;
  logic        snap_owed;
  logic        snap_step;
  logic        snap_load;
  logic [1:0]  decode_chan;
  logic [7:0]  decode_tag;
  logic [8:0]  position;
  logic        position_ok;

  logic        soft_accept;
  logic        branch_valid;

  logic        fire;
  logic        step_fire;
  logic        step_end;
  logic        job_end;
  logic        end_allowed;
  logic        idle_start;
  logic        merge_start;
  logic        job_start;
  logic        start_select;
  logic [GROUPS-1:0]    group_select;
  logic [ACS_UNITS-1:0] decision;
  logic [639:0] step_metrics;
  logic [639:0] saved_metrics;

  // end metric bank and channel memory port
  metric_t     metric_state;
  logic        search_pending;
  logic        save_pending;
  logic [1:0]  metric_chan;
  logic        load_begin;
  logic [4:0]  request_count;
  logic [4:0]  receive_count;
  logic [29:0] save_word;
  logic [4:0]  pair_index;
  logic [19:0] pair_metrics;

  // traceback
  logic        trace_ready;
  logic        search_done;
  logic [8:0]  trace_base;
  logic [8:0]  trace_unread;
  logic        read_request;
  logic [8:0]  read_position;
  logic        trace_busy;
  logic [8:0]  distance_now;
  logic [8:0]  distance_next;

  // survivor banks
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [1:0]  write_pending;
  logic [7:0]  write_address [2];
  logic [63:0] survivor_word [2];

  // job queue
  assign job_ready = ~next_valid;
  assign next_needs_load = ~next_zero & ~next_bypass;
  assign next_prepared = next_zero | next_bypass | (metric_state == METRIC_START);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_steps <= '0;
      next_tokens <= '0;
      next_discard <= '0;
      next_window <= '0;
      next_zero <= 1'b0;
      next_snap_load <= 1'b0;
      next_snap_save <= 1'b0;
      next_from_zero <= 1'b0;
      next_direct <= 1'b0;
      next_save <= 1'b0;
      next_bypass <= 1'b0;
      next_chan <= '0;
      next_tag <= '0;
    end else if (job_valid & ~next_valid) begin
      next_valid <= 1'b1;
      next_steps <= job_steps;
      next_tokens <= job_tokens;
      next_discard <= job_discard;
      next_window <= job_window;
      next_zero <= job_zero_start;
      next_snap_load <= job_snap_load;
      next_snap_save <= job_snap_save;
      next_from_zero <= job_tb_zero;
      next_direct <= job_direct;
      next_save <= job_save;
      // a job that restarts from the metrics being saved by the job before it takes them from the
      // path metric bank, because the save can still be waiting at the arbiter
      next_bypass <= ~job_zero_start & ~job_snap_load & decode_save & (job_chan == decode_chan);
      next_chan <= job_chan;
      next_tag <= job_tag;
    end else if (job_start) begin
      next_valid <= 1'b0;
    end
  end

  // soft pairs
  assign soft_ready = decode_run & (decode_feed != 9'd0) & (~branch_valid | step_fire);
  assign soft_accept = soft_valid & soft_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      branch_valid <= 1'b0;
    else if (soft_accept)
      branch_valid <= 1'b1;
    else if (step_fire)
      branch_valid <= 1'b0;
  end

  // step sequencing
  // The snapshot step waits for the end metric bank to be free of the job before.
  assign end_allowed = trace_ready & ((metric_state == METRIC_FREE) | (metric_state == METRIC_START));
  assign fire = decode_run & branch_valid & position_ok & (~(step_end & (decode_left == 9'd1)) | end_allowed)
              & (~(step_end & snap_step) | (metric_state == METRIC_FREE));
  assign step_fire = fire & step_end;
  assign job_end = step_fire & (decode_left == 9'd1);
  assign snap_load = step_fire & snap_step;
  assign idle_start = ~decode_run & next_valid & next_prepared;
  assign merge_start = job_end & next_valid & next_prepared;
  assign job_start = idle_start | merge_start;

  // start metrics load wherever a start can come, which needs no fire
  assign start_select = next_valid & next_prepared & ~next_bypass & (~decode_run | (decode_left == 9'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_run <= 1'b0;
      decode_steps <= '0;
      decode_tokens <= '0;
      decode_discard <= '0;
      decode_window <= '0;
      decode_left <= '0;
      decode_feed <= '0;
      decode_from_zero <= 1'b0;
      decode_direct <= 1'b0;
      decode_save <= 1'b0;
      decode_chan <= '0;
      decode_tag <= '0;
      snap_owed <= 1'b0;
      snap_step <= 1'b0;
      position <= '0;
    end else begin
      if (job_start) begin
        decode_run <= 1'b1;
        decode_steps <= next_steps;
        decode_tokens <= next_tokens;
        decode_discard <= next_discard;
        decode_window <= next_window;
        decode_left <= next_steps;
        decode_feed <= next_steps;
        decode_from_zero <= next_from_zero;
        decode_direct <= next_direct;
        decode_save <= next_save;
        decode_chan <= next_chan;
        decode_tag <= next_tag;
        snap_owed <= next_snap_save;
        snap_step <= next_snap_save & (next_steps == {3'd0, next_window} + 9'd1);
      end else begin
        if (job_end) begin
          decode_run <= 1'b0;
        end else if (step_fire) begin
          decode_left <= decode_left - 9'd1;
          snap_step <= snap_owed & ~snap_step & (decode_left == {3'd0, decode_window} + 9'd2);
        end
        if (snap_load)
          snap_owed <= 1'b0;
        if (soft_accept)
          decode_feed <= decode_feed - 9'd1;
      end
      if (step_fire)
        position <= position + 9'd1;
    end
  end

  // Never write a ring step that the traceback has yet to read. The check is made a cycle early
  // against a count of unread steps that only falls, so it stays safe.
  assign distance_now = position - trace_base;
  assign distance_next = position + 9'd1 - trace_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      position_ok <= 1'b1;
    else if (step_fire)
      position_ok <= distance_next >= trace_unread;
    else
      position_ok <= distance_now >= trace_unread;
  end

  vit_acs #(
    .ACS_UNITS(ACS_UNITS)
  ) u_acs (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .fire(fire),
    .branch_load(soft_accept),
    .soft_a(soft_a),
    .soft_b(soft_b),
    .start_load(job_start & ~next_bypass),
    .start_select(start_select),
    .start_zero(next_zero),
    .start_metrics(saved_metrics),
    .step_end(step_end),
    .group_select(group_select),
    .decision(decision),
    .step_metrics(step_metrics)
  );

  // The end metric bank holds a finished job's metrics until its search and save have read them,
  // and a snapshot until it is saved, and then takes the next job's start metrics from the channel
  // memory. A running job that still owes its snapshot keeps the bank free for it.
  assign load_begin = (metric_state == METRIC_FREE) & next_valid & next_needs_load & ~job_end & ~snap_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_state <= METRIC_FREE;
      search_pending <= 1'b0;
      save_pending <= 1'b0;
      metric_chan <= '0;
    end else begin
      if (job_end) begin
        metric_state <= METRIC_END;
        search_pending <= ~decode_from_zero;
        save_pending <= decode_save;
        metric_chan <= decode_chan;
      end else if (snap_load) begin
        metric_state <= METRIC_SNAP;
        save_pending <= 1'b1;
        metric_chan <= decode_chan;
      end else begin
        if (search_done)
          search_pending <= 1'b0;
        if (cm_req & cm_gnt & cm_we & (request_count == 5'd21))
          save_pending <= 1'b0;
        case (metric_state)
          METRIC_END:
            if (~search_pending & ~save_pending)
              metric_state <= METRIC_FREE;
          METRIC_FREE:
            if (load_begin)
              metric_state <= METRIC_LOAD;
          METRIC_LOAD:
            if (cm_rvalid & (receive_count == 5'd21))
              metric_state <= METRIC_START;
          METRIC_START:
            if (idle_start)
              metric_state <= METRIC_FREE;
          METRIC_SNAP:
            if (~save_pending)
              metric_state <= METRIC_FREE;
          default:
            metric_state <= METRIC_FREE;
        endcase
      end
    end
  end

  // channel memory port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_req <= 1'b0;
      cm_we <= 1'b0;
      cm_chan <= '0;
      cm_addr <= '0;
      cm_wdata <= '0;
      request_count <= '0;
      receive_count <= '0;
    end else begin
      if (~cm_req) begin
        if (((metric_state == METRIC_END) | (metric_state == METRIC_SNAP)) & save_pending) begin
          cm_req <= 1'b1;
          cm_we <= 1'b1;
          cm_chan <= metric_chan;
          cm_addr <= (metric_state == METRIC_SNAP) ? 8'd222 : 8'd200;
          cm_wdata <= {2'b00, save_word};
          request_count <= '0;
        end else if (load_begin) begin
          cm_req <= 1'b1;
          cm_we <= 1'b0;
          cm_chan <= next_chan;
          cm_addr <= next_snap_load ? 8'd222 : 8'd200;
          request_count <= '0;
          receive_count <= '0;
        end
      end else if (cm_gnt) begin
        if (request_count == 5'd21) begin
          cm_req <= 1'b0;
        end else begin
          request_count <= request_count + 5'd1;
          cm_addr <= cm_addr + 8'd1;
          cm_wdata <= {2'b00, save_word};
        end
      end
      if (cm_rvalid)
        receive_count <= receive_count + 5'd1;
    end
  end

  vit_metric_bank u_metric_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .capture(job_end | snap_load),
    .end_metrics(step_metrics),
    .word_load(cm_rvalid),
    .word_index(receive_count),
    .word_data(cm_rdata[29:0]),
    .save_index(cm_req ? request_count + 5'd1 : 5'd0),
    .pair_index(pair_index),
    .metrics(saved_metrics),
    .save_word(save_word),
    .pair_metrics(pair_metrics)
  );

  vit_traceback u_traceback (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(job_end),
    .start_steps(decode_steps),
    .start_tokens(decode_tokens),
    .start_discard(decode_discard),
    .start_position(position),
    .start_from_zero(decode_from_zero),
    .start_direct(decode_direct),
    .start_tag(decode_tag),
    .ready(trace_ready),
    .pair_index(pair_index),
    .pair_metrics(pair_metrics),
    .search_done(search_done),
    .base_position(trace_base),
    .unread(trace_unread),
    .read_request(read_request),
    .read_position(read_position),
    .s0_dout(s0_dout),
    .s1_dout(s1_dout),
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
    .busy(trace_busy)
  );

  // survivor banks, traceback reads first and a clashing write waits one cycle
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [63:0] word;

    assign bank_read[b] = read_request & (read_position[0] == 1'(b));
    assign bank_write[b] = write_pending[b] | (step_fire & (position[0] == 1'(b)));

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic                 group_clock;
      logic [ACS_UNITS-1:0] part;

      clk_gate u_gate (
        .clk(clk),
        .en(fire & group_select[g] & (position[0] == 1'(b))),
        .test_en(test_mode),
        .gclk(group_clock)
      );

      always_ff @(posedge group_clock or negedge rst_n) begin
        if (!rst_n)
          part <= '0;
        else
          part <= decision;
      end

      assign word[ACS_UNITS*g +: ACS_UNITS] = part;
    end

    assign survivor_word[b] = word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pending[b] <= 1'b0;
        write_address[b] <= '0;
      end else begin
        write_pending[b] <= bank_write[b] & bank_read[b];
        if (step_fire & (position[0] == 1'(b)))
          write_address[b] <= position[8:1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_men <= 1'b0;
      s0_wen <= 1'b0;
      s0_ren <= 1'b0;
      s0_addr <= '0;
      s1_men <= 1'b0;
      s1_wen <= 1'b0;
      s1_ren <= 1'b0;
      s1_addr <= '0;
    end else begin
      s0_men <= bank_read[0] | bank_write[0];
      s0_wen <= bank_write[0] & ~bank_read[0];
      s0_ren <= bank_read[0];
      s0_addr <= bank_read[0] ? read_position[8:1] : (write_pending[0] ? write_address[0] : position[8:1]);
      s1_men <= bank_read[1] | bank_write[1];
      s1_wen <= bank_write[1] & ~bank_read[1];
      s1_ren <= bank_read[1];
      s1_addr <= bank_read[1] ? read_position[8:1] : (write_pending[1] ? write_address[1] : position[8:1]);
    end
  end

  assign s0_din = survivor_word[0];
  assign s1_din = survivor_word[1];

  // a held survivor write must go out in the next cycle
  always @(posedge clk) begin
    assert (~(write_pending[0] & bank_read[0]));
    assert (~(write_pending[1] & bank_read[1]));
  end

  // the metric banks' selects stand in for their loads
  always @(posedge clk) begin
    assert (~(job_start & ~next_bypass) | start_select);
    assert (~(step_fire & ~(job_start & ~next_bypass)) | ~start_select);
    assert (~(job_end & cm_rvalid));
    assert (~(snap_load & cm_rvalid));
  end

  // a snapshot is taken into a free bank, and saved before the job ends and before the next start
  // metrics load
  always @(posedge clk) begin
    assert (~(snap_load & (metric_state != METRIC_FREE)));
    assert (~(job_end & snap_owed));
    assert (~(load_begin & ((metric_state == METRIC_SNAP) | snap_owed)));
  end

  assign busy = decode_run | next_valid | trace_busy | cm_req | (metric_state == METRIC_END) | (metric_state == METRIC_LOAD)
              | (metric_state == METRIC_SNAP) | (|write_pending) | s0_men | s1_men;

endmodule
