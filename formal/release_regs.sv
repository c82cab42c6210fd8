// The register file against release 1.4's, from the same inputs after a reset of both domains.
module release_regs (
  input  logic         core_clk,
  input  logic         axi_clk,            // moved onto core_clk by the proof script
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

  // OUTPUTS OF BOTH COPIES
  // Index 0 is release 1.4's register file, index 1 the gated one.
  logic         s_axi_awready [2];
  logic         s_axi_wready [2];
  logic [1:0]   s_axi_bresp [2];
  logic         s_axi_bvalid [2];
  logic         s_axi_arready [2];
  logic [31:0]  s_axi_rdata [2];
  logic [1:0]   s_axi_rresp [2];
  logic         s_axi_rvalid [2];
  logic         cfg_enable [2][4];
  logic [31:0]  cfg_rate_inc [2][4];
  logic [19:0]  cfg_n [2][4];
  logic [23:0]  cfg_latency [2][4];
  logic [31:0]  cfg_select [2][4];
  logic [127:0] cfg_gain [2][4];
  logic         coef_write [2][4];
  logic         coef_read [2][4];
  logic [9:0]   coef_addr [2][4];
  logic [31:0]  coef_wdata [2][4];
  logic [3:0]   port_enable_view [2];
  logic [3:0]   port_idle [2];
  logic         readback_busy [2];
  logic         bist_request [2];

  // CORE RESET AGAINST A COEFFICIENT WRITE
  // A coefficient write that a core reset may have cut is issued again after the reset, and
  // transfers wait for it, where release 1.4 lost the write. Both copies therefore see the
  // core reset only outside a write's four edges after its issue.
  logic core_reset_n;

  assign core_reset_n = core_rst_n || gated.write_wait != 4'b0000;

  asrc_regs_release released (
    .axi_clk, .axi_rst_n, .core_clk, .core_rst_n (core_reset_n),
    .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready (s_axi_awready[0]), .s_axi_wdata,
    .s_axi_wstrb, .s_axi_wvalid, .s_axi_wready (s_axi_wready[0]), .s_axi_bresp (s_axi_bresp[0]),
    .s_axi_bvalid (s_axi_bvalid[0]), .s_axi_bready, .s_axi_araddr, .s_axi_arvalid,
    .s_axi_arready (s_axi_arready[0]), .s_axi_rdata (s_axi_rdata[0]), .s_axi_rresp (s_axi_rresp[0]),
    .s_axi_rvalid (s_axi_rvalid[0]), .s_axi_rready,
    .cfg_enable (cfg_enable[0]), .cfg_rate_inc (cfg_rate_inc[0]), .cfg_n (cfg_n[0]),
    .cfg_latency (cfg_latency[0]), .cfg_select (cfg_select[0]), .cfg_gain (cfg_gain[0]),
    .sts_idle, .sts_overrun, .sts_missed, .sts_cts,
    .coef_write (coef_write[0]), .coef_read (coef_read[0]), .coef_addr (coef_addr[0]),
    .coef_wdata (coef_wdata[0]), .coef_rvalid, .coef_rdata,
    .port_enable_view (port_enable_view[0]), .port_idle (port_idle[0]),
    .readback_busy (readback_busy[0]), .bist_request (bist_request[0]),
    .bist_accept, .bist_busy, .bist_done, .bist_fail, .bist_refused, .bist_flags
  );

  asrc_regs gated (
    .axi_clk, .axi_rst_n, .core_clk, .core_rst_n (core_reset_n), .scan_en (1'b0),
    .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready (s_axi_awready[1]), .s_axi_wdata,
    .s_axi_wstrb, .s_axi_wvalid, .s_axi_wready (s_axi_wready[1]), .s_axi_bresp (s_axi_bresp[1]),
    .s_axi_bvalid (s_axi_bvalid[1]), .s_axi_bready, .s_axi_araddr, .s_axi_arvalid,
    .s_axi_arready (s_axi_arready[1]), .s_axi_rdata (s_axi_rdata[1]), .s_axi_rresp (s_axi_rresp[1]),
    .s_axi_rvalid (s_axi_rvalid[1]), .s_axi_rready,
    .cfg_enable (cfg_enable[1]), .cfg_rate_inc (cfg_rate_inc[1]), .cfg_n (cfg_n[1]),
    .cfg_latency (cfg_latency[1]), .cfg_select (cfg_select[1]), .cfg_gain (cfg_gain[1]),
    .sts_idle, .sts_overrun, .sts_missed, .sts_cts,
    .coef_write (coef_write[1]), .coef_read (coef_read[1]), .coef_addr (coef_addr[1]),
    .coef_wdata (coef_wdata[1]), .coef_rvalid, .coef_rdata,
    .port_enable_view (port_enable_view[1]), .port_idle (port_idle[1]),
    .readback_busy (readback_busy[1]), .bist_request (bist_request[1]),
    .bist_accept, .bist_busy, .bist_done, .bist_fail, .bist_refused, .bist_flags
  );

  // AXI CLOCK
  // The AXI clock is the synchronous half of the core clock. Its registers load at the core
  // edges that axi_edge marks, which alternate, and both phases against the resets are
  // covered because the resets are free. Nothing reads axi_edge until the script moves the
  // AXI registers, so it is kept.
  (* keep *) logic axi_edge;

  always_ff @(posedge core_clk) begin
    axi_edge <= !axi_edge;
  end

  // START FROM RESET
  // Both copies start from zeros, as the proof script sets, and outputs are compared from
  // the first core edge with both resets asserted. Either reset alone may come at any later
  // cycle.
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!axi_rst_n && !core_reset_n) begin
      started <= 1'b1;
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    if (started) begin
      equal_awready: assert (s_axi_awready[0] == s_axi_awready[1]);
      equal_wready: assert (s_axi_wready[0] == s_axi_wready[1]);
      equal_bresp: assert (s_axi_bresp[0] == s_axi_bresp[1]);
      equal_bvalid: assert (s_axi_bvalid[0] == s_axi_bvalid[1]);
      equal_arready: assert (s_axi_arready[0] == s_axi_arready[1]);
      equal_rdata: assert (s_axi_rdata[0] == s_axi_rdata[1]);
      equal_rresp: assert (s_axi_rresp[0] == s_axi_rresp[1]);
      equal_rvalid: assert (s_axi_rvalid[0] == s_axi_rvalid[1]);
      equal_port_enable_view: assert (port_enable_view[0] == port_enable_view[1]);
      equal_port_idle: assert (port_idle[0] == port_idle[1]);
      equal_readback_busy: assert (readback_busy[0] == readback_busy[1]);
      equal_bist_request: assert (bist_request[0] == bist_request[1]);
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_equal
    always_comb begin
      if (started) begin
        equal_cfg_enable: assert (cfg_enable[0][port] == cfg_enable[1][port]);
        equal_cfg_rate_inc: assert (cfg_rate_inc[0][port] == cfg_rate_inc[1][port]);
        equal_cfg_n: assert (cfg_n[0][port] == cfg_n[1][port]);
        equal_cfg_latency: assert (cfg_latency[0][port] == cfg_latency[1][port]);
        equal_cfg_select: assert (cfg_select[0][port] == cfg_select[1][port]);
        equal_cfg_gain: assert (cfg_gain[0][port] == cfg_gain[1][port]);
        equal_coef_write: assert (coef_write[0][port] == coef_write[1][port]);
        equal_coef_read: assert (coef_read[0][port] == coef_read[1][port]);
        equal_coef_addr: assert (coef_addr[0][port] == coef_addr[1][port]);
        equal_coef_wdata: assert (coef_wdata[0][port] == coef_wdata[1][port]);
      end
    end
  end

endmodule
