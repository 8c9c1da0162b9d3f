module vit_metric_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         capture,
  input  logic [639:0] end_metrics,
  input  logic         word_load,
  input  logic [4:0]   word_index,
  input  logic [29:0]  word_data,
  input  logic [4:0]   save_index,
  input  logic [4:0]   pair_index,
  output logic [639:0] metrics,
  output logic [29:0]  save_word,
  output logic [19:0]  pair_metrics
);

  // three metrics a word, states 64 and 65 absent
  for (genvar w = 0; w < 22; w++) begin : g_word
    localparam int COUNT = (w < 21) ? 3 : 1;

    logic word_clock;

    clk_gate u_gate (
      .clk(clk),
      .en(capture | (word_load & (word_index == 5'(w)))),
      .test_en(test_mode),
      .gclk(word_clock)
    );

    for (genvar k = 0; k < COUNT; k++) begin : g_state
      logic [9:0] metric;

      // No capture comes while start metrics arrive, so the selects take the
      // registered word_load and stay off the long capture path.
      always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n)
          metric <= '0;
        else if (word_load)
          metric <= word_data[10*k +: 10];
        else
          metric <= end_metrics[10*(3*w+k) +: 10];
      end

      assign metrics[10*(3*w+k) +: 10] = metric;
    end
  end

  // read ports for the save and the best-state search
  assign save_word = (save_index == 5'd21) ? {20'd0, metrics[639:630]} : metrics[30*save_index +: 30];
  assign pair_metrics = metrics[20*pair_index +: 20];

endmodule
