
  always_ff @(posedge stream_clk) begin
    phase_accumulator <= phase_sum[31:0];
  end
