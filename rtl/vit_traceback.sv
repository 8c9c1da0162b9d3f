module vit_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [8:0]  start_steps,
  input  logic [8:0]  start_tokens,
  input  logic [5:0]  start_discard,
  input  logic [8:0]  start_position,
  input  logic        start_from_zero,
  input  logic        start_direct,
  input  logic [7:0]  start_tag,
  output logic        ready,
  output logic [4:0]  pair_index,
  input  logic [19:0] pair_metrics,
  output logic        search_done,
  output logic [8:0]  base_position,
  output logic [8:0]  unread,
  output logic        read_request,
  output logic [8:0]  read_position,
  input  logic [63:0] s0_dout,
  input  logic [63:0] s1_dout,
  output logic        bit_valid,
  input  logic        bit_ready,
  output logic        bit_data,
  output logic        bit_last,
  output logic [7:0]  bit_tag,
  input  logic        release_space,
  output logic        release_valid,
  output logic        release_data,
  output logic [8:0]  release_index,
  output logic        release_last,
  output logic [7:0]  release_tag,
  output logic        state_valid,
  output logic [5:0]  state_value,
  output logic        state_empty,
  output logic [7:0]  state_tag,
  output logic        busy
);

  localparam int DEPTH = 288;

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    SEARCH_WAIT,
    TRACE,
    DRAIN
  } phase_t;

  phase_t      phase;
  logic        admit;
  logic        buffer_admit;
  logic [8:0]  tokens;
  logic [2:0]  flight_valid;
  logic [2:0]  flight_bank;
  logic [2:0]  flight_last;
  logic [2:0]  flight_release;
  logic        arrive;
  logic [5:0]  trace_state;
  logic [63:0] decisions;
  logic [8:0]  occupancy;
  logic [8:0]  write_index;
  logic        write_side;
  logic [DEPTH-1:0] buffer;

  // job being traced
  logic        begin_job;
  logic        job_empty;
  logic        trace_direct;
  logic        trace_empty;
  logic [7:0]  trace_tag;
  logic [5:0]  admit_skip;
  logic        word_end;
  logic [8:0]  arrive_index;

  logic        fetch_valid;
  logic        fetch_last;
  logic [4:0]  fetch_index;
  logic [19:0] fetch_metrics;
  logic        pair_valid;
  logic        pair_last;
  logic [9:0]  pair_metric;
  logic [5:0]  pair_state;
  logic [9:0]  low_metric;
  logic [9:0]  high_metric;
  logic signed [9:0] pair_difference;
  logic signed [9:0] best_difference;
  logic        high_wins;
  logic        pair_better;
  logic [9:0]  best_metric;
  logic [5:0]  best_state;

  logic [1:0]  slot_busy;
  logic [1:0]  slot_done;
  logic [8:0]  slot_steps [2];
  logic [7:0]  slot_tag [2];
  logic        out_side;
  logic        out_active;
  logic [8:0]  out_index;
  logic [8:0]  out_left;
  logic        out_load;

  assign ready = (phase == IDLE) & (start_direct | ~slot_busy[write_side]);
  assign busy = (phase != IDLE) | (|slot_busy) | bit_valid | release_valid | state_valid;
  assign unread = tokens;
  assign begin_job = (phase == IDLE) & start;
  assign job_empty = start_tokens <= {3'd0, start_discard};

  // phase sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:
          if (start & start_from_zero & ~job_empty)
            phase <= TRACE;
          else if (start & ~start_from_zero)
            phase <= SEARCH;
        SEARCH:
          if (pair_index == 5'd31)
            phase <= SEARCH_WAIT;
        SEARCH_WAIT:
          if (search_done & trace_empty)
            phase <= IDLE;
          else if (search_done)
            phase <= TRACE;
        TRACE:
          if (admit & (tokens == 9'd1))
            phase <= DRAIN;
        DRAIN:
          if (arrive & flight_last[2])
            phase <= IDLE;
        default:
          phase <= IDLE;
      endcase
    end
  end

  // best state search, two metrics a cycle
  assign low_metric = fetch_metrics[9:0];
  assign high_metric = fetch_metrics[19:10];
  assign pair_difference = high_metric - low_metric;
  assign best_difference = pair_metric - best_metric;
  assign high_wins = pair_difference < 0;
  assign pair_better = (pair_state[5:1] == 5'd0) | (best_difference < 0);
  assign search_done = pair_valid & pair_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= '0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      fetch_index <= '0;
      fetch_metrics <= '0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      pair_metric <= '0;
      pair_state <= '0;
      best_metric <= '0;
      best_state <= '0;
    end else begin
      fetch_valid <= phase == SEARCH;
      if (phase == SEARCH) begin
        pair_index <= pair_index + 5'd1;
        fetch_last <= pair_index == 5'd31;
        fetch_index <= pair_index;
        fetch_metrics <= pair_metrics;
      end
      pair_valid <= fetch_valid;
      if (fetch_valid) begin
        pair_last <= fetch_last;
        pair_metric <= high_wins ? high_metric : low_metric;
        pair_state <= {fetch_index, high_wins};
      end
      if (pair_valid & pair_better) begin
        best_metric <= pair_metric;
        best_state <= pair_state;
      end
    end
  end

  // job fields for the trace and the start state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_direct <= 1'b0;
      trace_empty <= 1'b0;
      trace_tag <= '0;
      state_valid <= 1'b0;
    end else begin
      if (begin_job) begin
        trace_direct <= start_direct;
        trace_empty <= job_empty;
        trace_tag <= start_tag;
      end
      state_valid <= (begin_job & start_from_zero) | search_done;
    end
  end

  assign state_value = trace_state;
  assign state_empty = trace_empty;
  assign state_tag = trace_tag;

  // A token is one survivor read and one decoded bit, back three cycles later through the port
  // register and the bank. In forward order it is admitted only while the reversal buffer has room
  // for its bit, counting bits in flight and the unsent bits of the job before, so a read never
  // waits for the buffer and the two jobs never overlap in it. In traceback order the packet unit
  // takes every bit, and a bit that ends a packet word is admitted only while the word ahead of it
  // has left for the memory.
  assign word_end = (admit_skip == 6'd0) & (tokens[4:0] == 5'd1);
  assign admit = (phase == TRACE) & (trace_direct ? (~word_end | release_space) : (occupancy != 9'(DEPTH)));
  assign buffer_admit = admit & ~trace_direct;
  assign read_request = admit & (tokens != 9'd1);
  assign arrive = flight_valid[2];
  assign decisions = flight_bank[2] ? s1_dout : s0_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tokens <= '0;
      read_position <= '0;
      base_position <= '0;
      admit_skip <= '0;
      flight_valid <= '0;
      flight_bank <= '0;
      flight_last <= '0;
      flight_release <= '0;
      trace_state <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], admit};
      flight_bank <= {flight_bank[1:0], read_position[0]};
      flight_last <= {flight_last[1:0], tokens == 9'd1};
      flight_release <= {flight_release[1:0], admit_skip == 6'd0};
      if (begin_job) begin
        tokens <= job_empty ? 9'd0 : start_tokens;
        read_position <= start_position - start_steps + start_tokens;
        base_position <= start_position - start_steps + 9'd1;
        admit_skip <= start_discard;
        trace_state <= '0;
      end else if (admit) begin
        tokens <= tokens - 9'd1;
        read_position <= read_position - 9'd1;
        if (admit_skip != 6'd0)
          admit_skip <= admit_skip - 6'd1;
      end
      if (search_done)
        trace_state <= pair_better ? pair_state : best_state;
      else if (arrive)
        trace_state <= {decisions[trace_state], trace_state[5:1]};
    end
  end

  // decoded bits in traceback order, the newest discarded, with their step in the job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_index <= '0;
      release_valid <= 1'b0;
      release_data <= 1'b0;
      release_index <= '0;
      release_last <= 1'b0;
      release_tag <= '0;
    end else begin
      if (begin_job)
        arrive_index <= start_tokens - 9'd1;
      else if (arrive)
        arrive_index <= arrive_index - 9'd1;
      release_valid <= arrive & trace_direct & flight_release[2];
      release_data <= trace_state[0];
      release_index <= arrive_index;
      release_last <= flight_last[2];
      release_tag <= trace_tag;
    end
  end

  // reversal buffer, filled from either end in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      write_index <= '0;
      write_side <= 1'b0;
      slot_busy <= '0;
      slot_done <= '0;
      slot_steps[0] <= '0;
      slot_steps[1] <= '0;
      slot_tag[0] <= '0;
      slot_tag[1] <= '0;
    end else begin
      occupancy <= occupancy + 9'(buffer_admit) - 9'(out_load);
      if (begin_job & ~start_direct) begin
        write_index <= write_side ? 9'(DEPTH - 1) : 9'd0;
        slot_busy[write_side] <= 1'b1;
        slot_steps[write_side] <= start_steps;
        slot_tag[write_side] <= start_tag;
      end else if (arrive & ~trace_direct) begin
        write_index <= write_side ? write_index - 9'd1 : write_index + 9'd1;
      end
      if (arrive & flight_last[2] & ~trace_direct) begin
        slot_done[write_side] <= 1'b1;
        write_side <= ~write_side;
      end
      if (out_load & (out_left == 9'd1)) begin
        slot_busy[out_side] <= 1'b0;
        slot_done[out_side] <= 1'b0;
      end
    end
  end

  for (genvar g = 0; g < DEPTH / 16; g++) begin : g_buffer
    logic        group_clock;
    logic [15:0] bits;

    clk_gate u_gate (
      .clk(clk),
      .en(arrive & ~trace_direct & (write_index[8:4] == 5'(g))),
      .test_en(test_mode),
      .gclk(group_clock)
    );

    always_ff @(posedge group_clock or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        for (int i = 0; i < 16; i++)
          if (write_index[3:0] == 4'(i))
            bits[i] <= trace_state[0];
      end
    end

    assign buffer[16*g +: 16] = bits;
  end

  // decoded bits in forward order
  assign out_load = out_active & (~bit_valid | bit_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_side <= 1'b0;
      out_active <= 1'b0;
      out_index <= '0;
      out_left <= '0;
      bit_valid <= 1'b0;
      bit_data <= 1'b0;
      bit_last <= 1'b0;
      bit_tag <= '0;
    end else begin
      if (~out_active & slot_done[out_side]) begin
        out_active <= 1'b1;
        out_index <= out_side ? 9'(DEPTH) - slot_steps[1] : slot_steps[0] - 9'd1;
        out_left <= slot_steps[out_side];
      end else if (out_load) begin
        out_index <= out_side ? out_index + 9'd1 : out_index - 9'd1;
        out_left <= out_left - 9'd1;
        if (out_left == 9'd1) begin
          out_active <= 1'b0;
          out_side <= ~out_side;
        end
      end
      if (out_load) begin
        bit_valid <= 1'b1;
        bit_data <= buffer[out_index];
        bit_last <= out_left == 9'd1;
        bit_tag <= slot_tag[out_side];
      end else if (bit_ready) begin
        bit_valid <= 1'b0;
      end
    end
  end

  // forward jobs go through the buffer whole, and a released run ends on step 0
  always @(posedge clk) begin
    assert (~(begin_job & ~start_direct & ((start_discard != 6'd0) | (start_tokens != start_steps))));
    assert (~(release_valid & release_last & (release_index != 9'd0)));
  end

endmodule
