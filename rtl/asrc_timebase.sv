// Time base counter with its copies facing the four partitions.
module asrc_timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] tb_count [4]
);

  logic [31:0] count;

  // COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

  // FACING REGISTERS
  // The four copies are equal but are placed apart, one above each partition, so synthesis
  // must keep every one of them.
  for (genvar port = 0; port < 4; port++) begin : g_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tb_count[port] <= '0;
      end else begin
        tb_count[port] <= count;
      end
    end
  end

endmodule
