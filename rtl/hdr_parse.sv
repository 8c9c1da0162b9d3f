module hdr_parse (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic bit_valid,
  output logic bit_ready,
  input  logic bit_data,
  input  logic bit_last,
  input  logic [1:0] bit_chan,

  input  logic [3:0] clear,
  input  logic [3:0] opt,

  output logic done,
  output logic [1:0] done_chan,
  output logic result,
  output logic result_ok,
  output logic [2:0] result_mcs,
  output logic [10:0] result_length,
  output logic [1:0] result_seed,
  output logic [11:0] result_nsym,

  output logic [143:0] header_bits
);

  // crc-8 with x^8 + x^2 + x + 1 over the fields and the hcs
  function automatic logic [7:0] crc_of(input logic [29:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 0; i < 30; i++) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [8:0] data_bits(input logic half_rate, input logic [2:0] mcs);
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
    return half_rate ? n >> 1 : n;
  endfunction

  // received header bits per channel, first bit in bit 0
  logic [35:0] bits [4];
  logic busy;
  logic accept;

  assign bit_ready = !busy;
  assign accept = bit_valid && !busy;

  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic load;
    logic chan_gclk;

    assign load = clear[c] || (accept && bit_chan == 2'(c));

    clk_gate u_gate_chan (
      .clk(clk),
      .en(load),
      .test_en(test_mode),
      .gclk(chan_gclk)
    );

    logic [35:0] received;
    logic [5:0] position;

    always_ff @(posedge chan_gclk or negedge rst_n) begin
      if (!rst_n) begin
        received <= '0;
        position <= '0;
      end else if (clear[c]) begin
        received <= '0;
        position <= '0;
      end else begin
        if (position < 6'd36) begin
          received[position] <= bit_data;
        end
        position <= position + 6'd1;
      end
    end

    assign bits[c] = received;
    assign header_bits[36*c +: 36] = received;
  end

  // check, then divide for the symbol count
  typedef enum logic [1:0] {IDLE, CHECK, DIVIDE} step_t;

  step_t step;
  logic [1:0] chan;
  logic [29:0] word;
  logic fields_ok;
  logic [8:0] divisor;
  logic [14:0] dividend;
  logic [14:0] numerator;
  logic [8:0] remainder;
  logic [9:0] trial;
  logic [10:0] quotient;
  logic [3:0] round;

  assign word = bits[chan][29:0];
  assign fields_ok = (crc_of(word[29:0]) == 8'd0) && (word[4:0] <= 5'd6) && (word[16:6] != 11'd0);
  assign divisor = data_bits(opt[chan], word[2:0]);
  assign dividend = {1'b0, word[16:6], 3'b000} + 15'd5 + {6'd0, divisor};
  assign trial = {remainder, numerator[14]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      busy <= 1'b0;
      chan <= '0;
      numerator <= '0;
      remainder <= '0;
      quotient <= '0;
      round <= '0;
      done <= 1'b0;
      done_chan <= '0;
      result <= 1'b0;
      result_ok <= 1'b0;
      result_mcs <= '0;
      result_length <= '0;
      result_seed <= '0;
      result_nsym <= '0;
    end else begin
      done <= 1'b0;
      result <= 1'b0;
      case (step)
        IDLE: begin
          if (accept && bit_last) begin
            step <= CHECK;
            busy <= 1'b1;
            chan <= bit_chan;
          end
        end
        CHECK: begin
          result_mcs <= word[2:0];
          result_length <= word[16:6];
          result_seed <= word[19:18];
          if (fields_ok) begin
            step <= DIVIDE;
            numerator <= dividend;
            remainder <= '0;
            quotient <= '0;
            round <= 4'd14;
          end else begin
            step <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            done_chan <= chan;
            result <= 1'b1;
            result_ok <= 1'b0;
          end
        end
        default: begin
          numerator <= numerator << 1;
          if (trial >= {1'b0, divisor}) begin
            remainder <= 9'(trial - {1'b0, divisor});
            quotient <= {quotient[9:0], 1'b1};
          end else begin
            remainder <= trial[8:0];
            quotient <= {quotient[9:0], 1'b0};
          end
          round <= round - 4'd1;
          if (round == 4'd0) begin
            step <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            done_chan <= chan;
            result <= 1'b1;
            result_ok <= 1'b1;
            result_nsym <= {quotient, trial >= {1'b0, divisor}};
          end
        end
      endcase
    end
  end

endmodule
