module fft_cmul #(
  parameter int IN_WIDTH = 16,
  parameter int OUT_WIDTH = 17
) (
  input  logic clk_advance,
  input  logic rst_n,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  // Each twiddle part is split into a signed high and an unsigned low byte,
  // and each low byte into two unsigned nibbles. The first register stage
  // holds the four high-byte products and the eight low-nibble products, and
  // the second sums them, shifted, into the rounded result. No first-stage
  // multiplier is wider than eight bits on its twiddle side, and the low-byte
  // products, which were the deepest, are four bits wide.
  localparam int HIGH_WIDTH = IN_WIDTH + 8;
  localparam int NIBBLE_WIDTH = IN_WIDTH + 4;
  localparam int SUM_WIDTH = IN_WIDTH + 17;
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(8192);

  // products in the order rr, ii, ri, ir
  logic signed [IN_WIDTH-1:0] factor [4];
  logic signed [15:0] twiddle [4];
  logic signed [HIGH_WIDTH-1:0] high_product [4];
  logic signed [NIBBLE_WIDTH-1:0] upper_product [4];
  logic signed [NIBBLE_WIDTH-1:0] lower_product [4];
  logic signed [SUM_WIDTH-1:0] part [4];

  assign factor[0] = in_re;
  assign factor[1] = in_im;
  assign factor[2] = in_re;
  assign factor[3] = in_im;
  assign twiddle[0] = twiddle_re;
  assign twiddle[1] = twiddle_im;
  assign twiddle[2] = twiddle_im;
  assign twiddle[3] = twiddle_re;

  for (genvar k = 0; k < 4; k++) begin : g_product
    logic signed [7:0] high;
    logic signed [4:0] upper;
    logic signed [4:0] lower;

    assign high = twiddle[k][15:8];
    assign upper = {1'b0, twiddle[k][7:4]};
    assign lower = {1'b0, twiddle[k][3:0]};

    always_ff @(posedge clk_advance or negedge rst_n) begin
      if (!rst_n) begin
        high_product[k] <= '0;
        upper_product[k] <= '0;
        lower_product[k] <= '0;
      end else begin
        high_product[k] <= HIGH_WIDTH'(factor[k] * high);
        upper_product[k] <= NIBBLE_WIDTH'(factor[k] * upper);
        lower_product[k] <= NIBBLE_WIDTH'(factor[k] * lower);
      end
    end

    // the whole product: high * 256 + upper * 16 + lower
    assign part[k] = (SUM_WIDTH'(high_product[k]) <<< 8) + (SUM_WIDTH'(upper_product[k]) <<< 4)
                     + SUM_WIDTH'(lower_product[k]);
  end

  // combine and round half up to the data scale
  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= OUT_WIDTH'((part[0] - part[1] + HALF) >>> 14);
      out_im <= OUT_WIDTH'((part[2] + part[3] + HALF) >>> 14);
    end
  end

endmodule
