
  logic select_clk;

  asrc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (mbist_en || run || changed),
    .test_enable (1'b0),
    .gated_clk   (select_clk)
  );
