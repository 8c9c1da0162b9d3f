module host_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       dp_valid,
  input  logic       dp_sop,
  input  logic       dp_last,
  input  logic [7:0] dp_data,
  output logic       dp_ready,
  input  logic       rd_valid,
  input  logic       rd_sop,
  input  logic       rd_last,
  input  logic [7:0] rd_data,
  output logic       rd_ready,
  input  logic       br_valid,
  input  logic       br_sop,
  input  logic       br_last,
  input  logic [7:0] br_data,
  output logic       br_ready,
  input  logic       bist_done,
  input  logic       bist_pass,
  output logic       host_up_pulse,
  output logic       host_in_reset,
  input  logic       host_clk,
  input  logic       host_rst_n,
  output logic       host_tx_valid,
  output logic       host_tx_sop,
  output logic [7:0] host_tx_data,
  output logic       mbist_done,
  output logic       mbist_pass
);

  // sources in round-robin order: datapath, register read, bist report
  logic [2:0] source_valid;
  logic [2:0] source_sop;
  logic [2:0] source_last;
  logic [7:0] source_data [3];

  assign source_valid   = {br_valid, rd_valid, dp_valid};
  assign source_sop     = {br_sop, rd_sop, dp_sop};
  assign source_last    = {br_last, rd_last, dp_last};
  assign source_data[0] = dp_data;
  assign source_data[1] = rd_data;
  assign source_data[2] = br_data;

  logic       open;
  logic [5:0] level;
  logic       full;
  logic       busy;
  logic [1:0] grant;
  logic [1:0] last_grant;
  logic       started;
  logic       dropping;
  logic       pick_valid;
  logic [1:0] pick;

  assign full = level == 6'd32;

  always_comb begin
    pick_valid = 1'b1;
    pick       = 2'd0;
    case (last_grant)
      2'd0: begin
        if (rd_valid) begin
          pick = 2'd1;
        end else if (br_valid) begin
          pick = 2'd2;
        end else if (dp_valid) begin
          pick = 2'd0;
        end else begin
          pick_valid = 1'b0;
        end
      end
      2'd1: begin
        if (br_valid) begin
          pick = 2'd2;
        end else if (dp_valid) begin
          pick = 2'd0;
        end else if (rd_valid) begin
          pick = 2'd1;
        end else begin
          pick_valid = 1'b0;
        end
      end
      default: begin
        if (dp_valid) begin
          pick = 2'd0;
        end else if (rd_valid) begin
          pick = 2'd1;
        end else if (br_valid) begin
          pick = 2'd2;
        end else begin
          pick_valid = 1'b0;
        end
      end
    endcase
  end

  // A packet that has started into the crossing when the host side goes down
  // is read to its end and dropped. Bytes ahead of a start of packet are
  // dropped as well, so the host only ever sees whole packets. While the host
  // side is down, data packets are taken and dropped whole, so that the
  // channels can go on to their next symbols.
  logic       sel_valid;
  logic       sel_sop;
  logic       sel_last;
  logic [7:0] sel_data;
  logic       discard;
  logic       take;
  logic       accept;
  logic       push;

  assign sel_valid = busy & source_valid[grant];
  assign sel_sop   = source_sop[grant];
  assign sel_last  = source_last[grant];
  assign sel_data  = source_data[grant];
  assign discard   = dropping | ~open | (~started & ~sel_sop);
  assign take      = busy & (discard | (open & ~full));
  assign accept    = sel_valid & take;
  assign push      = accept & ~discard;

  assign dp_ready = take & (grant == 2'd0);
  assign rd_ready = take & (grant == 2'd1);
  assign br_ready = take & (grant == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      grant      <= '0;
      last_grant <= 2'd2;
      started    <= 1'b0;
      dropping   <= 1'b0;
    end else if (!busy) begin
      if (open && pick_valid) begin
        busy  <= 1'b1;
        grant <= pick;
      end else if (!open && dp_valid) begin
        busy  <= 1'b1;
        grant <= 2'd0;
      end
    end else if (accept && sel_last) begin
      busy       <= 1'b0;
      last_grant <= grant;
      started    <= 1'b0;
      dropping   <= 1'b0;
    end else begin
      if (push) begin
        started <= 1'b1;
      end
      if (started && !open) begin
        dropping <= 1'b1;
      end
    end
  end

  // byte FIFO to the host domain
  logic       host_open;
  logic       nonempty;
  logic [8:0] entry;

  async_fifo #(
    .WIDTH     (9),
    .ADDR_BITS (5)
  ) u_fifo (
    .test_mode   (test_mode),
    .wr_clk      (clk),
    .wr_rst_n    (rst_n),
    .wr_push     (push),
    .wr_data     ({sel_sop, sel_data}),
    .wr_open     (open),
    .wr_level    (level),
    .rd_clk      (host_clk),
    .rd_rst_n    (host_rst_n),
    .rd_pop      (host_open),
    .rd_open     (host_open),
    .rd_nonempty (nonempty),
    .rd_data     (entry)
  );

  // host outputs
  logic send;

  assign send = host_open & nonempty;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_tx_valid <= 1'b0;
      host_tx_sop   <= 1'b0;
      host_tx_data  <= '0;
    end else begin
      host_tx_valid <= send;
      host_tx_sop   <= send & entry[8];
      host_tx_data  <= send ? entry[7:0] : 8'd0;
    end
  end

  // crossing state for the core
  logic open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q        <= 1'b0;
      host_up_pulse <= 1'b0;
    end else begin
      open_q        <= open;
      host_up_pulse <= open & ~open_q;
    end
  end

  assign host_in_reset = ~open;

  // bist flags behind one toggle handshake, sent again whenever the crossing reopens
  logic [1:0] flag_hold;
  logic       flag_req;
  logic       flag_sent;
  logic       flag_ack;
  logic       flag_req_sync;
  logic       flag_seen;

  sync_2ff #(.STAGES(2)) u_flag_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flag_seen),
    .q     (flag_ack)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_hold <= '0;
      flag_req  <= 1'b0;
      flag_sent <= 1'b0;
    end else if (!open) begin
      flag_req  <= 1'b0;
      flag_sent <= 1'b0;
    end else if (flag_ack == flag_req && (!flag_sent || flag_hold != {bist_done, bist_pass})) begin
      flag_hold <= {bist_done, bist_pass};
      flag_req  <= ~flag_req;
      flag_sent <= 1'b1;
    end
  end

  sync_2ff #(.STAGES(2)) u_flag_req (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (flag_req),
    .q     (flag_req_sync)
  );

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      flag_seen  <= 1'b0;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
    end else begin
      flag_seen <= flag_req_sync;
      if (!host_open) begin
        mbist_done <= 1'b0;
        mbist_pass <= 1'b0;
      end else if (flag_req_sync != flag_seen) begin
        mbist_done <= flag_hold[1];
        mbist_pass <= flag_hold[0];
      end
    end
  end

endmodule
