
  logic commit_seen;

  always_ff @(posedge core_clk) begin
    commit_seen <= bus_write;
  end
