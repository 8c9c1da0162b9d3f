module dp_packet (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic bit_valid,
  output logic bit_space,
  input  logic bit_data,
  input  logic [8:0] bit_index,
  input  logic bit_last,
  input  logic [1:0] bit_chan,
  input  logic [3:0] seed_load,
  input  logic [7:0] seed_index,
  output logic done,
  output logic [1:0] done_chan,
  output logic [8:0] done_count,

  input  logic [3:0] post,
  input  logic [11:0] post_kind,
  input  logic [31:0] post_symbol,
  input  logic [35:0] post_count,
  output logic [3:0] pending,
  input  logic [11:0] frame_mcs,
  input  logic [43:0] frame_length,
  input  logic [7:0] frame_seed,
  input  logic [143:0] header_bits,

  output logic cm_req,
  output logic cm_we,
  output logic [1:0] cm_chan,
  output logic [7:0] cm_addr,
  output logic [31:0] cm_wdata,
  input  logic cm_gnt,
  input  logic cm_rvalid,
  input  logic [31:0] cm_rdata,

  output logic dp_valid,
  output logic dp_sop,
  output logic dp_last,
  output logic [7:0] dp_data,
  input  logic dp_ready,

  output logic busy
);

  localparam logic [7:0] BUFFER_BASE = 8'd104;
  localparam logic [2:0] KIND_SYMBOL = 3'd1;
  localparam logic [2:0] KIND_LAST = 3'd2;
  localparam logic [2:0] KIND_HEADER = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;

  // The released bits of a symbol arrive newest first, each with its index. A word is complete at
  // its bit 0 and goes to a held word for the memory. The traceback admits a word's last bit only
  // while the held word is empty, so a bit never waits here.
  logic in_job;
  logic [8:0] job_count;
  logic [8:0] count_now;
  logic completes;
  logic [31:0] word;
  logic [31:0] word_next;
  logic hold_valid;
  logic hold_last;
  logic [7:0] hold_addr;
  logic [1:0] hold_chan;
  logic [8:0] hold_count;
  logic [31:0] hold_data;
  logic write_gnt;
  logic word_gclk;
  logic hold_gclk;

  assign completes = (bit_index[4:0] == 5'd0);
  assign count_now = in_job ? job_count : bit_index + 9'd1;
  assign bit_space = !hold_valid;
  assign write_gnt = cm_gnt && hold_valid;

  always_comb begin
    word_next = word;
    word_next[bit_index[4:0]] = bit_data;
  end

  clk_gate u_gate_word (
    .clk(clk),
    .en(bit_valid),
    .test_en(test_mode),
    .gclk(word_gclk)
  );

  always_ff @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      in_job <= 1'b0;
      job_count <= '0;
    end else begin
      word <= completes ? 32'd0 : word_next;
      in_job <= !bit_last;
      job_count <= count_now;
    end
  end

  clk_gate u_gate_hold (
    .clk(clk),
    .en(bit_valid && completes),
    .test_en(test_mode),
    .gclk(hold_gclk)
  );

  always_ff @(posedge hold_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_last <= 1'b0;
      hold_addr <= '0;
      hold_chan <= '0;
      hold_count <= '0;
      hold_data <= '0;
    end else begin
      hold_last <= bit_last;
      hold_addr <= BUFFER_BASE + 8'(bit_index[8:5]);
      hold_chan <= bit_chan;
      hold_count <= count_now;
      hold_data <= word_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      done <= 1'b0;
      done_chan <= '0;
      done_count <= '0;
    end else begin
      done <= write_gnt && hold_last;
      done_chan <= hold_chan;
      done_count <= hold_count;
      if (bit_valid && completes) begin
        hold_valid <= 1'b1;
      end else if (write_gnt) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    assert (!(bit_valid && completes && hold_valid && !write_gnt));
  end

  // descrambler state per channel, advanced by the sender
  logic [8:0] scrambler [4];
  logic advance;
  logic [8:0] advanced;

  // packet sender
  logic [2:0] kind [4];
  logic [7:0] symbol [4];
  logic [8:0] count [4];

  for (genvar c = 0; c < 4; c++) begin : g_desc
    logic desc_gclk;

    clk_gate u_gate_desc (
      .clk(clk),
      .en(post[c]),
      .test_en(test_mode),
      .gclk(desc_gclk)
    );

    logic [2:0] kind_held;
    logic [7:0] symbol_held;
    logic [8:0] count_held;

    always_ff @(posedge desc_gclk or negedge rst_n) begin
      if (!rst_n) begin
        kind_held <= '0;
        symbol_held <= '0;
        count_held <= '0;
      end else begin
        kind_held <= post_kind[3*c +: 3];
        symbol_held <= post_symbol[8*c +: 8];
        count_held <= post_count[9*c +: 9];
      end
    end

    assign kind[c] = kind_held;
    assign symbol[c] = symbol_held;
    assign count[c] = count_held;
  end

  logic sending;
  logic [1:0] chan;
  logic [1:0] next_first;
  logic [5:0] position;
  logic [5:0] total;
  logic [3:0] fetch;
  logic fetch_busy;
  logic data_valid;
  logic [31:0] data_word;
  logic [3:0] words;
  logic pick;
  logic [1:0] pick_chan;
  logic byte_ready;
  logic [7:0] byte_value;
  logic load;
  logic with_data;
  logic last_byte;
  logic [39:0] error_bits;
  logic [16:0] pn_run;
  logic [7:0] pn_byte;
  logic [2:0] tail_bits;
  logic partial;
  logic [7:0] keep_mask;
  logic [7:0] data_byte;

  // The register followed by its next eight feedback bits, oldest at bit 7. The register after k
  // steps is bits 16 - k down to 8 - k.
  always_comb begin
    pn_run = {scrambler[chan], 8'd0};
    for (int j = 0; j < 8; j++) begin
      pn_run[7 - j] = pn_run[16 - j] ^ pn_run[12 - j];
    end
    for (int j = 0; j < 8; j++) begin
      pn_byte[j] = pn_run[7 - j];
    end
  end

  // the last data byte of a packet takes only its own bits of the sequence
  assign tail_bits = count[chan][2:0];
  assign partial = last_byte && (tail_bits != 3'd0);
  assign keep_mask = partial ? 8'((9'd1 << tail_bits) - 9'd1) : 8'hFF;
  assign advanced = partial ? pn_run[5'd16 - {2'd0, tail_bits} -: 9] : pn_run[8:0];
  assign data_byte = (data_word[8*position[1:0] +: 8] ^ pn_byte) & keep_mask;

  // round robin over waiting channels
  always_comb begin
    pick = 1'b0;
    pick_chan = next_first;
    for (int i = 3; i >= 0; i--) begin
      if (pending[2'(next_first + 2'(i))]) begin
        pick = 1'b1;
        pick_chan = 2'(next_first + 2'(i));
      end
    end
  end

  assign with_data = (kind[chan] == KIND_SYMBOL) || (kind[chan] == KIND_LAST);
  assign words = 4'((count[chan] + 9'd31) >> 5);
  assign error_bits = {4'd0, header_bits[36*chan +: 36]};
  assign last_byte = (position == total - 6'd1);

  always_comb begin
    case (kind[chan])
      KIND_SYMBOL, KIND_LAST: total = 6'd4 + 6'((count[chan] + 9'd7) >> 3);
      KIND_HEADER: total = 6'd5;
      KIND_ERROR: total = 6'd6;
      default: total = 6'd2;
    endcase
  end

  always_comb begin
    byte_ready = 1'b1;
    byte_value = 8'd0;
    if (position == 6'd0) begin
      byte_value = {1'b0, kind[chan], 2'b00, chan};
    end else if (with_data) begin
      case (position)
        6'd1: byte_value = symbol[chan];
        6'd2: byte_value = {7'd0, count[chan][8]};
        6'd3: byte_value = count[chan][7:0];
        default: begin
          byte_ready = data_valid;
          byte_value = data_byte;
        end
      endcase
    end else if (kind[chan] == KIND_HEADER) begin
      case (position)
        6'd1: byte_value = {5'd0, frame_mcs[3*chan +: 3]};
        6'd2: byte_value = {5'd0, frame_length[11*chan + 8 +: 3]};
        6'd3: byte_value = frame_length[11*chan +: 8];
        default: byte_value = {6'd0, frame_seed[2*chan +: 2]};
      endcase
    end else if (kind[chan] == KIND_ERROR) begin
      byte_value = error_bits[8*(position - 6'd1) +: 8];
    end else begin
      byte_value = 8'd1;
    end
  end

  assign load = sending && byte_ready && (!dp_valid || dp_ready);
  assign advance = load && with_data && (position >= 6'd4);

  for (genvar c = 0; c < 4; c++) begin : g_scrambler
    logic [1:0] seed;

    assign seed = seed_index[2*c +: 2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scrambler[c] <= '0;
      end else if (seed_load[c]) begin
        case (seed)
          2'd0: scrambler[c] <= 9'h1ff;
          2'd1: scrambler[c] <= 9'h1a5;
          2'd2: scrambler[c] <= 9'h0e7;
          default: scrambler[c] <= 9'h15b;
        endcase
      end else if (advance && chan == 2'(c)) begin
        scrambler[c] <= advanced;
      end
    end
  end

  // buffer reads wait behind the packer's writes
  assign cm_req = hold_valid || (sending && with_data && !data_valid && !fetch_busy && fetch != words);
  assign cm_we = hold_valid;
  assign cm_chan = cm_we ? hold_chan : chan;
  assign cm_addr = cm_we ? hold_addr : BUFFER_BASE + 8'(fetch);
  assign cm_wdata = hold_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      sending <= 1'b0;
      chan <= '0;
      next_first <= '0;
      position <= '0;
      fetch <= '0;
      fetch_busy <= 1'b0;
      data_valid <= 1'b0;
      data_word <= '0;
      dp_valid <= 1'b0;
      dp_sop <= 1'b0;
      dp_last <= 1'b0;
      dp_data <= '0;
    end else begin
      if (dp_ready) begin
        dp_valid <= 1'b0;
      end
      if (!sending && pick) begin
        sending <= 1'b1;
        chan <= pick_chan;
        next_first <= pick_chan + 2'd1;
        position <= '0;
        fetch <= '0;
        data_valid <= 1'b0;
      end
      if (cm_req && !cm_we && cm_gnt) begin
        fetch_busy <= 1'b1;
        fetch <= fetch + 4'd1;
      end
      if (cm_rvalid) begin
        fetch_busy <= 1'b0;
        data_valid <= 1'b1;
        data_word <= cm_rdata;
      end
      if (load) begin
        dp_valid <= 1'b1;
        dp_sop <= (position == 6'd0);
        dp_last <= last_byte;
        dp_data <= byte_value;
        position <= position + 6'd1;
        if (with_data && position >= 6'd4 && (position[1:0] == 2'd3 || last_byte)) begin
          data_valid <= 1'b0;
        end
        if (last_byte) begin
          sending <= 1'b0;
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (post[c]) begin
          pending[c] <= 1'b1;
        end else if (load && last_byte && chan == 2'(c)) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  assign busy = in_job || hold_valid || done || sending || dp_valid;

endmodule
