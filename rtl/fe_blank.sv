module fe_blank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load,
  input  logic [12:0] magnitude,
  input  logic [16:0] power,
  input  logic [7:0]  threshold,
  input  logic        warm,
  input  logic [2:0]  streak,
  output logic        blank,
  output logic [16:0] power_next,
  output logic [2:0]  streak_next
);

  // power update and impulse level, one stage
  logic [16:0] power_update;
  logic [20:0] limit;

  // The mean level is held at 1 or more, so that a threshold always stays
  // above zero.
  logic [12:0] mean_level;

  assign mean_level   = {power[16:5], power[4] | ~|power[16:5]};
  assign power_update = power + 17'(($signed({1'b0, magnitude, 4'b0000}) - $signed({1'b0, power})) >>> 6);
  assign limit        = threshold * mean_level;

  logic        stage_clk;
  logic [12:0] magnitude_q;
  logic [16:0] power_q;
  logic [16:0] power_update_q;
  logic [20:0] limit_q;
  logic        enabled_q;
  logic [2:0]  streak_q;

  clk_gate u_stage_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_mode),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q    <= '0;
      power_q        <= '0;
      power_update_q <= '0;
      limit_q        <= '0;
      enabled_q      <= 1'b0;
      streak_q       <= '0;
    end else begin
      magnitude_q    <= magnitude;
      power_q        <= power;
      power_update_q <= power_update;
      limit_q        <= limit;
      enabled_q      <= warm & (threshold != 8'd0);
      streak_q       <= streak;
    end
  end

  // decision
  // streak counts the blanked samples just before this one on the channel,
  // up to 7. A blanked sample leaves P unchanged, unless the seven samples
  // before it were blanked too: then it takes the ordinary update, so that
  // P follows a lasting rise in level and impulses do not raise it.
  logic held;

  assign blank       = enabled_q & ({6'b000000, magnitude_q, 2'b00} > limit_q);
  assign held        = blank & ~&streak_q;
  assign power_next  = held ? power_q : power_update_q;
  assign streak_next = blank ? streak_q + {2'b00, ~&streak_q} : 3'd0;

endmodule
