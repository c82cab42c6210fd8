// Coefficient loads leave the register file only three cycles after an idle report of their partition.
module coef_regs (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         core_rst_n,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_rready,
  input  logic         sts_idle [4],
  input  logic         sts_overrun [4],
  input  logic         sts_missed [4],
  input  logic [19:0]  sts_cts [4],
  input  logic         coef_rvalid [4],
  input  logic [31:0]  coef_rdata [4],
  input  logic         bist_accept,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic         bist_refused,
  input  logic [19:0]  bist_flags
);

  // Both clocks are free, since every register on the way from sts_idle to coef_write is in
  // the core domain.
  logic coef_write [4];

  asrc_regs register_file (
    .axi_clk, .axi_rst_n, .core_clk, .core_rst_n, .scan_en (1'b0),
    .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready (), .s_axi_wdata, .s_axi_wstrb,
    .s_axi_wvalid, .s_axi_wready (), .s_axi_bresp (), .s_axi_bvalid (), .s_axi_bready,
    .s_axi_araddr, .s_axi_arvalid, .s_axi_arready (), .s_axi_rdata (), .s_axi_rresp (),
    .s_axi_rvalid (), .s_axi_rready,
    .cfg_enable (), .cfg_rate_inc (), .cfg_n (), .cfg_latency (), .cfg_select (), .cfg_gain (),
    .sts_idle, .sts_overrun, .sts_missed, .sts_cts,
    .coef_write, .coef_read (), .coef_addr (), .coef_wdata (), .coef_rvalid, .coef_rdata,
    .port_enable_view (), .port_idle (), .readback_busy (), .bist_request (),
    .bist_accept, .bist_busy, .bist_done, .bist_fail, .bist_refused, .bist_flags
  );

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      started <= 1'b1;
    end
  end

  // IDLE BEFORE EACH LOAD
  logic [3:0][2:0] idle_before;             // sts_idle one, two and three cycles before

  for (genvar port = 0; port < 4; port++) begin : g_port
    always_ff @(posedge core_clk) begin
      idle_before[port] <= {idle_before[port][1:0], sts_idle[port]};
    end

    always_comb begin
      if (started && coef_write[port]) begin
        assert (idle_before[port][2]);
      end
    end
  end

endmodule
