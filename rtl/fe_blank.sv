module fe_blank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load,
  input  logic [12:0] magnitude,
  input  logic [16:0] power,
  input  logic [7:0]  threshold,
  input  logic        warm,
  output logic        blank,
  output logic [16:0] power_next
);

  // power update and impulse level, one stage
  logic [16:0] power_update;
  logic [20:0] limit;

  // The mean level is held at 1 or more, so that a threshold always stays
  // above zero and a blanked sample can raise P from a quiet start.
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
    end else begin
      magnitude_q    <= magnitude;
      power_q        <= power;
      power_update_q <= power_update;
      limit_q        <= limit;
      enabled_q      <= warm & (threshold != 8'd0);
    end
  end

  // decision
  // A blanked sample moves P toward the impulse level, by at least 1 while
  // below it, so that P follows a lasting rise in level. A blanked sample
  // has 4 m > limit, so limit < 2^15 and limit << 2 fits in 17 bits.
  logic [16:0] power_level;
  logic [17:0] level_gap;
  logic [16:0] level_step;
  logic [16:0] power_clipped;

  assign power_level   = {limit_q[14:0], 2'b00};
  assign level_gap     = 18'($signed({1'b0, power_level}) - $signed({1'b0, power_q}));
  assign level_step    = (level_gap[17:6] == '0 && level_gap != '0) ? 17'd1 : 17'($signed(level_gap) >>> 6);
  assign power_clipped = power_q + level_step;
  assign blank         = enabled_q & ({6'b000000, magnitude_q, 2'b00} > limit_q);
  assign power_next    = blank ? power_clipped : power_update_q;

endmodule
