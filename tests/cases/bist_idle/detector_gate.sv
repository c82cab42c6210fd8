
  logic detector_clk;

  asrc_clock_gate u_detector_gate (
    .clk         (clk),
    .enable      (busy || !credits_full || port_enable != 4'b0000),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  always_ff @(posedge detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b1;
    end else begin
      start_seen <= bist_start;
    end
  end
