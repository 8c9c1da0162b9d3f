module deint (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic job_valid,
  output logic job_ready,
  input  logic [1:0] job_chan,
  input  logic job_opt,
  input  logic [2:0] job_mcs,
  input  logic [8:0] job_steps,
  input  logic [5:0] job_replay,
  input  logic job_history,

  output logic cm_req,
  output logic cm_we,
  output logic [1:0] cm_chan,
  output logic [7:0] cm_addr,
  output logic [31:0] cm_wdata,
  input  logic cm_gnt,
  input  logic cm_rvalid,
  input  logic [31:0] cm_rdata,

  output logic soft_valid,
  input  logic soft_ready,
  output logic signed [4:0] soft_a,
  output logic signed [4:0] soft_b,

  output logic busy
);

  // queued job
  logic queued;
  logic [1:0] queued_chan;
  logic queued_opt;
  logic [2:0] queued_mcs;
  logic [8:0] queued_steps;
  logic [5:0] queued_replay;
  logic queued_history;

  // job in hand
  logic active;
  logic [1:0] chan;
  logic [3:0] rows;
  logic [1:0] log_stride;
  logic [1:0] log_bits;
  logic [1:0] log_rep;
  logic rate34;
  logic qam16;
  logic [6:0] rep_step;
  logic [8:0] steps;
  logic [8:0] keep_first;
  logic history;
  logic start;
  logic cfg_gclk;

  // history words of the replay, and the first job step whose values are kept
  logic [3:0] queued_words;
  logic [5:0] queued_window;

  always_comb begin
    case (queued_replay)
      6'd6: queued_words = 4'd2;
      6'd12: queued_words = 4'd4;
      6'd18: queued_words = 4'd6;
      6'd24: queued_words = 4'd8;
      6'd30: queued_words = 4'd10;
      6'd36, 6'd54: queued_words = 4'd12;
      default: queued_words = 4'd0;
    endcase
  end

  assign queued_window = ((queued_mcs == 3'd4) || (queued_mcs == 3'd6)) ? 6'd54 : 6'd36;

  // the last history write of a job goes out before the next job starts
  logic pack_take;
  logic hold_valid;

  assign job_ready = !queued;
  assign start = queued && !active && !pack_take && !hold_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
      queued_chan <= '0;
      queued_opt <= 1'b0;
      queued_mcs <= '0;
      queued_steps <= '0;
      queued_replay <= '0;
      queued_history <= 1'b0;
    end else if (job_valid && !queued) begin
      queued <= 1'b1;
      queued_chan <= job_chan;
      queued_opt <= job_opt;
      queued_mcs <= job_mcs;
      queued_steps <= job_steps;
      queued_replay <= job_replay;
      queued_history <= job_history;
    end else if (start) begin
      queued <= 1'b0;
    end
  end

  clk_gate u_gate_cfg (
    .clk(clk),
    .en(start),
    .test_en(test_mode),
    .gclk(cfg_gclk)
  );

  always_ff @(posedge cfg_gclk or negedge rst_n) begin
    if (!rst_n) begin
      chan <= '0;
      rows <= '0;
      log_stride <= '0;
      log_bits <= '0;
      log_rep <= '0;
      rate34 <= 1'b0;
      qam16 <= 1'b0;
      rep_step <= '0;
      steps <= '0;
      keep_first <= '0;
      history <= 1'b0;
    end else begin
      chan <= queued_chan;
      rows <= queued_opt ? 4'd6 : 4'd12;
      log_stride <= (queued_mcs == 3'd0) ? 2'd1 : (queued_mcs <= 3'd2) ? 2'd2 : 2'd3;
      log_bits <= (queued_mcs <= 3'd1) ? 2'd0 : (queued_mcs <= 3'd4) ? 2'd1 : 2'd2;
      log_rep <= (queued_mcs == 3'd0) ? 2'd2 : (queued_mcs <= 3'd2) ? 2'd1 : 2'd0;
      rate34 <= (queued_mcs == 3'd4) || (queued_mcs == 3'd6);
      qam16 <= (queued_mcs >= 3'd5);
      rep_step <= (queued_mcs == 3'd0) ? (queued_opt ? 7'd12 : 7'd24) :
                  (queued_mcs <= 3'd2) ? (queued_opt ? 7'd24 : 7'd48) :
                  (queued_opt ? 7'd48 : 7'd96);
      steps <= queued_steps;
      keep_first <= (queued_steps > {3'd0, queued_window}) ? queued_steps - {3'd0, queued_window} : 9'd0;
      history <= queued_history;
    end
  end

  // one buffer word per interleaver row
  logic [19:0] row_word [12];
  logic [11:0] row_valid;
  logic [11:0] row_pending;

  // loader by group, row and copy
  logic [2:0] load_group;
  logic [3:0] load_row;
  logic [1:0] load_copy;
  logic load_done;
  logic [1:0] last_copy;
  logic [6:0] tone;
  logic [6:0] copy_offset;

  assign last_copy = (log_rep == 2'd2) ? 2'd3 : (log_rep == 2'd1) ? 2'd1 : 2'd0;
  assign tone = 7'(load_row << log_stride) | 7'(load_group);
  assign copy_offset = (load_copy[0] ? rep_step : 7'd0) + (load_copy[1] ? 7'(rep_step << 1) : 7'd0);

  // memory requests: history write, history read, then tone read
  logic write_request;
  logic read_request;
  logic tone_request;
  logic write_gnt;
  logic read_gnt;
  logic tone_gnt;
  logic tone_rvalid;
  logic history_rvalid;
  logic [2:0] read_flight;
  logic [3:0] fetch_left;
  logic [3:0] fetch_word;
  logic fetch_slot;
  logic [1:0] slot_valid;
  logic [1:0] slot_wait;
  logic [3:0] hold_index;
  logic [1:0] hold_chan;
  logic [29:0] hold_value;

  assign write_request = hold_valid;
  assign read_request = active && (fetch_left != 4'd0) && !slot_valid[fetch_slot] && !slot_wait[fetch_slot];
  assign tone_request = active && !load_done && !row_valid[load_row] && (load_copy != 2'd0 || !row_pending[load_row]);
  assign cm_req = write_request || read_request || tone_request;
  assign cm_we = write_request;
  assign cm_chan = write_request ? hold_chan : chan;
  assign cm_wdata = {2'b00, hold_value};
  assign write_gnt = cm_gnt && write_request;
  assign read_gnt = cm_gnt && !write_request && read_request;
  assign tone_gnt = cm_gnt && !write_request && !read_request;
  assign tone_rvalid = cm_rvalid && !read_flight[2];
  assign history_rvalid = cm_rvalid && read_flight[2];

  always_comb begin
    if (write_request) begin
      cm_addr = 8'd244 + {4'd0, hold_index};
    end else if (read_request) begin
      cm_addr = 8'd244 + {4'd0, fetch_word};
    end else begin
      cm_addr = 8'd104 + {1'b0, tone} + {1'b0, copy_offset};
    end
  end

  // copies of a tone summed, then averaged
  logic [3:0] return_row;
  logic [1:0] return_copy;
  logic signed [6:0] acc [4];
  logic signed [6:0] total [4];
  logic [19:0] combined;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      total[f] = (return_copy == 2'd0 ? 7'sd0 : acc[f]) + 7'($signed(cm_rdata[5*f +: 5]));
      combined[5*f +: 5] = 5'(total[f] >>> log_rep);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_group <= '0;
      load_row <= '0;
      load_copy <= '0;
      load_done <= 1'b0;
      return_row <= '0;
      return_copy <= '0;
      row_pending <= '0;
      for (int f = 0; f < 4; f++) begin
        acc[f] <= '0;
      end
    end else begin
      if (start) begin
        load_group <= '0;
        load_row <= '0;
        load_copy <= '0;
        load_done <= 1'b0;
        return_row <= '0;
        return_copy <= '0;
      end else begin
        if (tone_gnt) begin
          if (load_copy == 2'd0) begin
            row_pending[load_row] <= 1'b1;
          end
          if (load_copy != last_copy) begin
            load_copy <= load_copy + 2'd1;
          end else begin
            load_copy <= '0;
            if (load_row != rows - 4'd1) begin
              load_row <= load_row + 4'd1;
            end else begin
              load_row <= '0;
              if (load_group == 3'((1 << log_stride) - 1)) begin
                load_done <= 1'b1;
              end
              load_group <= load_group + 3'd1;
            end
          end
        end
        if (tone_rvalid) begin
          for (int f = 0; f < 4; f++) begin
            acc[f] <= total[f];
          end
          if (return_copy != last_copy) begin
            return_copy <= return_copy + 2'd1;
          end else begin
            return_copy <= '0;
            row_pending[return_row] <= 1'b0;
            return_row <= (return_row == rows - 4'd1) ? 4'd0 : return_row + 4'd1;
          end
        end
      end
    end
  end

  for (genvar r = 0; r < 12; r++) begin : g_row
    logic row_load;
    logic row_gclk;

    assign row_load = tone_rvalid && (return_copy == last_copy) && (return_row == 4'(r));

    clk_gate u_gate_row (
      .clk(clk),
      .en(row_load),
      .test_en(test_mode),
      .gclk(row_gclk)
    );

    logic [19:0] value;

    always_ff @(posedge row_gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= combined;
      end
    end

    assign row_word[r] = value;
  end

  // replayed values, two history words in turn
  logic return_slot;
  logic take_slot;
  logic [2:0] take_field;
  logic [5:0] replay_left;
  logic [29:0] slot_word [2];
  logic [4:0] replay_first;
  logic [4:0] replay_second;
  logic replaying;
  logic [1:0] take;
  logic both;
  logic emit;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic slot_gclk;
    logic [29:0] value;

    clk_gate u_gate_slot (
      .clk(clk),
      .en(history_rvalid && return_slot == 1'(k)),
      .test_en(test_mode),
      .gclk(slot_gclk)
    );

    always_ff @(posedge slot_gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cm_rdata[29:0];
      end
    end

    assign slot_word[k] = value;
  end

  // a pair never straddles two words, so its second value sits in an odd field
  always_comb begin
    replay_first = slot_word[take_slot][4:0];
    replay_second = slot_word[take_slot][9:5];
    case (take_field)
      3'd1: replay_first = slot_word[take_slot][9:5];
      3'd2: begin
        replay_first = slot_word[take_slot][14:10];
        replay_second = slot_word[take_slot][19:15];
      end
      3'd3: replay_first = slot_word[take_slot][19:15];
      3'd4: begin
        replay_first = slot_word[take_slot][24:20];
        replay_second = slot_word[take_slot][29:25];
      end
      3'd5: replay_first = slot_word[take_slot][29:25];
      default: ;
    endcase
  end

  assign replaying = (replay_left != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight <= '0;
      fetch_left <= '0;
      fetch_word <= '0;
      fetch_slot <= 1'b0;
      return_slot <= 1'b0;
      slot_valid <= '0;
      slot_wait <= '0;
    end else begin
      read_flight <= {read_flight[1:0], read_gnt};
      if (start) begin
        fetch_left <= queued_words;
        fetch_word <= '0;
        fetch_slot <= 1'b0;
        return_slot <= 1'b0;
      end else if (read_gnt) begin
        fetch_left <= fetch_left - 4'd1;
        fetch_word <= fetch_word + 4'd1;
        fetch_slot <= !fetch_slot;
        slot_wait[fetch_slot] <= 1'b1;
      end
      if (history_rvalid) begin
        return_slot <= !return_slot;
        slot_valid[return_slot] <= 1'b1;
        slot_wait[return_slot] <= 1'b0;
      end
      if (emit && replaying && (take_field + 3'(take) == 3'd6)) begin
        slot_valid[take_slot] <= 1'b0;
      end
    end
  end

  // coded bits in decoder order, the replay first
  logic [3:0] use_row;
  logic [4:0] use_column;
  logic [1:0] phase;
  logic [8:0] count;
  logic [3:0] next_row;
  logic [1:0] bit_mask;
  logic [1:0] sub;
  logic group_end;
  logic avail;
  logic [4:0] first_soft;
  logic [4:0] second_soft;

  function automatic logic [4:0] field(input logic [19:0] w, input logic [1:0] b);
    return w[5*b +: 5];
  endfunction

  assign both = !rate34 || (phase == 2'd0);
  assign take = both ? 2'd2 : 2'd1;
  assign next_row = use_row + 4'd1;
  assign bit_mask = 2'((1 << log_bits) - 1);
  assign sub = use_column[1:0] & bit_mask;
  assign group_end = (sub == bit_mask);
  assign avail = replaying ? slot_valid[take_slot] : row_valid[use_row] && (!both || row_valid[next_row]);
  assign emit = active && (count != steps) && avail && (!soft_valid || soft_ready) && !hold_valid;
  assign first_soft = replaying ? replay_first : field(row_word[use_row], sub ^ {1'b0, qam16 && use_row[0]});
  assign second_soft = replaying ? replay_second : field(row_word[next_row], sub ^ {1'b0, qam16 && next_row[0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      use_row <= '0;
      use_column <= '0;
      phase <= '0;
      count <= '0;
      replay_left <= '0;
      take_slot <= 1'b0;
      take_field <= '0;
      soft_valid <= 1'b0;
      soft_a <= '0;
      soft_b <= '0;
      row_valid <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        use_row <= '0;
        use_column <= '0;
        phase <= '0;
        count <= '0;
        replay_left <= queued_replay;
        take_slot <= 1'b0;
        take_field <= '0;
      end else if (active && count == steps) begin
        active <= 1'b0;
      end

      if (soft_ready) begin
        soft_valid <= 1'b0;
      end

      if (emit) begin
        soft_valid <= 1'b1;
        count <= count + 9'd1;
        if (both) begin
          soft_a <= first_soft;
          soft_b <= second_soft;
        end else if (phase == 2'd1) begin
          soft_a <= first_soft;
          soft_b <= '0;
        end else begin
          soft_a <= '0;
          soft_b <= first_soft;
        end
        if (rate34) begin
          phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        end
        if (replaying) begin
          replay_left <= replay_left - 6'd1;
          if (take_field + 3'(take) == 3'd6) begin
            take_field <= '0;
            take_slot <= !take_slot;
          end else begin
            take_field <= take_field + 3'(take);
          end
        end else if ((both ? next_row + 4'd1 : next_row) == rows) begin
          use_row <= '0;
          use_column <= use_column + 5'd1;
        end else begin
          use_row <= both ? next_row + 4'd1 : next_row;
        end
      end

      for (int r = 0; r < 12; r++) begin
        if (tone_rvalid && return_copy == last_copy && return_row == 4'(r)) begin
          row_valid[r] <= 1'b1;
        end
        if (emit && !replaying && group_end && (4'(r) == use_row || (both && 4'(r) == next_row))) begin
          row_valid[r] <= 1'b0;
        end
      end
    end
  end

  // The kept values of the last steps of a third pass are packed six to a word, oldest first, and
  // written back as the history of the next replay. A history word is complete at most every third
  // step and goes out first, so one held word is enough.
  logic pack_a;
  logic pack_b;
  logic [2:0] pack_count;
  logic [2:0] pack_total;
  logic [29:5] pack;
  logic [29:0] pack_next;
  logic [3:0] write_index;
  logic pack_done;
  logic pack_gclk;
  logic hold_gclk;

  assign pack_next = (pack_a && pack_b) ? {soft_b, soft_a, pack[29:10]} : {(pack_a ? soft_a : soft_b), pack[29:5]};
  assign pack_total = pack_count + ((pack_a && pack_b) ? 3'd2 : 3'd1);
  assign pack_done = pack_take && (pack_total == 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_take <= 1'b0;
      pack_a <= 1'b0;
      pack_b <= 1'b0;
      pack_count <= '0;
      write_index <= '0;
      hold_valid <= 1'b0;
    end else begin
      pack_take <= emit && history && (count >= keep_first);
      pack_a <= both || (phase == 2'd1);
      pack_b <= both || (phase == 2'd2);
      if (start) begin
        pack_count <= '0;
        write_index <= '0;
      end else if (pack_take) begin
        pack_count <= pack_done ? 3'd0 : pack_total;
        if (pack_done) begin
          write_index <= write_index + 4'd1;
        end
      end
      if (pack_done) begin
        hold_valid <= 1'b1;
      end else if (write_gnt) begin
        hold_valid <= 1'b0;
      end
    end
  end

  clk_gate u_gate_pack (
    .clk(clk),
    .en(pack_take),
    .test_en(test_mode),
    .gclk(pack_gclk)
  );

  always_ff @(posedge pack_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= '0;
    end else begin
      pack <= pack_next[29:5];
    end
  end

  clk_gate u_gate_hold (
    .clk(clk),
    .en(pack_done),
    .test_en(test_mode),
    .gclk(hold_gclk)
  );

  always_ff @(posedge hold_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_value <= '0;
      hold_index <= '0;
      hold_chan <= '0;
    end else begin
      hold_value <= pack_next;
      hold_index <= write_index;
      hold_chan <= chan;
    end
  end

  // a job emits exactly its steps, replay first, and rewrites a history word only after reading it
  always @(posedge clk) begin
    assert (count <= steps);
    assert (!(active && count == steps && replay_left != 6'd0));
    assert (!(write_gnt && hold_index >= fetch_word && hold_index < fetch_word + fetch_left));
    assert (!(pack_done && hold_valid && !write_gnt));
  end

  assign busy = queued || active || soft_valid || pack_take || hold_valid || (read_flight != 3'd0);

endmodule
