module mbist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_start,
  output logic         bist_req,
  input  logic         bist_ack,
  input  logic         host_in_reset,
  input  logic         host_up_pulse,
  output logic [11:0]  bist_en,
  output logic [11:0]  bist_men,
  output logic [1:0]   bist_b_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [7:0]   bist_addr,
  output logic [3:0]   bist_data,
  output logic [1:0]   bist_b_data,
  input  logic [127:0] smp_dout,
  input  logic [127:0] chn_dout,
  input  logic [63:0]  dly_a_dout,
  input  logic [63:0]  dly_b_dout,
  input  logic [127:0] surv_dout,
  output logic         br_valid,
  output logic         br_sop,
  output logic         br_last,
  output logic [7:0]   br_data,
  input  logic         br_ready,
  output logic [13:0]  bist_status,
  output logic         bist_done,
  output logic         bist_pass
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    RELEASE
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;
  logic [1:0]  group;
  logic        port_b;
  logic        background;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic        start_pending;
  logic        report_pending;
  logic        running;
  logic [5:0]  report_index;
  logic [1:0]  host_up_history;

  logic        last_address;
  logic        paired_ops;
  logic        op_read;
  logic        op_write;
  logic        op_data;
  logic        group_enabled;
  logic [11:0] group_macros;
  logic        clear;
  logic        finish;
  logic        send_start;

  logic [11:0] read_stage1;
  logic [11:0] read_stage2;
  logic [1:0]  read_b_stage1;
  logic [1:0]  read_b_stage2;
  logic        expect_data;
  logic        expect_stage1;
  logic        expect_stage2;

  logic [31:0] signature [12];
  logic [11:0] pass;
  logic [5:0]  signature_byte;
  logic [31:0] report_word;
  logic [7:0]  next_byte;

  // sequencer
  assign last_address = address == 8'hFF;

  // the read-only element of a 64-bit group leaves a cycle after each read for the high half
  assign paired_ops = (element != 3'd0 && element != 3'd5) || (element == 3'd5 && group == 2'd3 && !port_b);

  assign clear = state == IDLE && start_pending && !br_valid;
  assign finish = state == RELEASE && !bist_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      group <= '0;
      port_b <= 1'b0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (clear)
            state <= REQUEST;
        end

        REQUEST: begin
          group <= '0;
          if (bist_ack)
            state <= ENTER;
        end

        ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            wait_count <= '0;
            state <= MARCH;
          end
        end

        MARCH: begin
          second_op <= paired_ops && !second_op;
          if (!paired_ops || second_op) begin
            address <= address + 8'd1;
            if (last_address) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                element <= '0;
                background <= !background;
                if (background) begin
                  if (group[1] && !port_b)
                    port_b <= 1'b1;
                  else
                    state <= DRAIN;
                end
              end
            end
          end
        end

        DRAIN: begin
          port_b <= 1'b0;
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            wait_count <= '0;
            state <= LEAVE;
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            wait_count <= '0;
            group <= group + 2'd1;
            if (group == 2'd3)
              state <= RELEASE;
            else
              state <= ENTER;
          end
        end

        RELEASE: begin
          if (!bist_ack)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // macro port bundles
  assign op_read = state == MARCH && element != 3'd0 && !second_op;
  assign op_write = state == MARCH && (element == 3'd0 || (element != 3'd5 && second_op));

  // odd elements read the background and write its inverse
  assign op_data = op_write ? (background ^ element[0]) : (background ^ !element[0]);

  assign group_enabled = state == ENTER || state == MARCH || state == DRAIN;

  always_comb begin
    for (int m = 0; m < 12; m++)
      group_macros[m] = group == 2'(m / 3);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= '0;
      bist_men <= '0;
      bist_b_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      expect_data <= 1'b0;
    end else begin
      bist_en <= group_enabled ? group_macros : 12'h000;
      bist_men <= ((op_read || op_write) && !port_b) ? group_macros : 12'h000;
      bist_b_men <= ((op_read || op_write) && port_b) ? group_macros[9:8] : 2'b00;
      bist_wen <= op_write;
      bist_ren <= op_read;
      bist_addr <= (element == 3'd3 || element == 3'd4) ? ~address : address;
      expect_data <= op_data;
    end
  end

  // Write data is held per group and port and changes only with that port's
  // writes, so that reads and idle macros leave their data pins still.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_data <= '0;
      bist_b_data <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (op_write && !port_b && group == 2'(g))
          bist_data[g] <= op_data;
      end
      for (int k = 0; k < 2; k++) begin
        if (op_write && port_b && group == 2'(k + 2))
          bist_b_data[k] <= op_data;
      end
    end
  end

  // read compare pipeline, two cycles from the bundle to the wrapper output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= '0;
      read_stage2 <= '0;
      read_b_stage1 <= '0;
      read_b_stage2 <= '0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
    end else begin
      read_stage1 <= bist_ren ? bist_men : 12'h000;
      read_stage2 <= read_stage1;
      read_b_stage1 <= bist_ren ? bist_b_men : 2'b00;
      read_b_stage2 <= read_b_stage1;
      expect_stage1 <= expect_data;
      expect_stage2 <= expect_stage1;
    end
  end

  // collars in report order
  genvar i;
  generate
    for (i = 0; i < 8; i++) begin : g_word
      mbist_collar #(
        .WIDTH(32)
      ) u_collar (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .clear(clear),
        .check(read_stage2[i]),
        .expect_ones(expect_stage2),
        .data(i < 4 ? smp_dout[32*(i%4) +: 32] : chn_dout[32*(i%4) +: 32]),
        .signature(signature[i]),
        .pass(pass[i])
      );
    end

    for (i = 0; i < 2; i++) begin : g_delay
      mbist_collar #(
        .WIDTH(32)
      ) u_collar (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .clear(clear),
        .check(read_stage2[8+i] | read_b_stage2[i]),
        .expect_ones(expect_stage2),
        .data(read_b_stage2[i] ? dly_b_dout[32*i +: 32] : dly_a_dout[32*i +: 32]),
        .signature(signature[8+i]),
        .pass(pass[8+i])
      );
    end

    for (i = 0; i < 2; i++) begin : g_survivor
      mbist_collar #(
        .WIDTH(64)
      ) u_collar (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .clear(clear),
        .check(read_stage2[10+i]),
        .expect_ones(expect_stage2),
        .data(surv_dout[64*i +: 64]),
        .signature(signature[10+i]),
        .pass(pass[10+i])
      );
    end
  endgenerate

  // held results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b1;
      running <= 1'b0;
      bist_req <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
    end else begin
      if (bist_start && !running)
        start_pending <= 1'b1;
      if (clear) begin
        start_pending <= 1'b0;
        running <= 1'b1;
        bist_req <= 1'b1;
        bist_done <= 1'b0;
        bist_pass <= 1'b0;
      end
      if (state == LEAVE && group == 2'd3 && wait_count == 2'd2)
        bist_req <= 1'b0;
      if (finish) begin
        running <= 1'b0;
        bist_done <= 1'b1;
        bist_pass <= &pass;
      end
    end
  end

  assign bist_status = {running, bist_done, bist_done ? pass : 12'd0};

  // report packet, signatures most significant byte first
  assign signature_byte = report_index - 6'd3;
  assign report_word = signature[signature_byte[5:2]];

  assign next_byte = report_index == 6'd1 ? {4'h0, pass[11:8]} :
                     report_index == 6'd2 ? pass[7:0] :
                     signature_byte[1:0] == 2'd0 ? report_word[31:24] :
                     signature_byte[1:0] == 2'd1 ? report_word[23:16] :
                     signature_byte[1:0] == 2'd2 ? report_word[15:8] :
                     report_word[7:0];

  // wait two cycles after the host domain comes up, so that its up pulse finds the report still pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      host_up_history <= '0;
    else
      host_up_history <= {host_up_history[0], !host_in_reset};
  end

  assign send_start = state == IDLE && !start_pending && report_pending && &host_up_history && !host_in_reset && !br_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_pending <= 1'b0;
      report_index <= '0;
      br_valid <= 1'b0;
      br_sop <= 1'b0;
      br_last <= 1'b0;
      br_data <= '0;
    end else begin
      if (send_start || clear)
        report_pending <= 1'b0;
      if (finish || (host_up_pulse && bist_done))
        report_pending <= 1'b1;

      if (send_start) begin
        br_valid <= 1'b1;
        br_sop <= 1'b1;
        br_last <= 1'b0;
        br_data <= 8'h70;
        report_index <= 6'd1;
      end else if (br_valid && br_ready) begin
        br_sop <= 1'b0;
        if (br_last) begin
          br_valid <= 1'b0;
          br_last <= 1'b0;
        end else begin
          br_data <= next_byte;
          br_last <= report_index == 6'd50;
          report_index <= report_index + 6'd1;
        end
      end
    end
  end

endmodule
