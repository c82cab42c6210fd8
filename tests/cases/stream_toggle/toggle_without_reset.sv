
  always_ff @(posedge stream_stamp_clk) begin
    stream_toggle <= !stream_toggle;
  end
