  // CLOCKS AND RESETS
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic stream_clk [4];
  logic stream_rst_n [4];

  // UPSTREAM
  logic         up_valid;
  logic         up_ready;
  logic [191:0] up_sample;
  logic [7:0]   up_mask;
  logic [31:0]  up_timestamp;

  // AXI4-LITE
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  // PORT OUTPUTS
  logic         port_valid [4];
  logic         port_ready [4];
  logic [191:0] port_sample [4];
  logic [7:0]   port_mask [4];
  logic [19:0]  port_n [4];
  logic [19:0]  port_cts [4];
  logic         port_update [4];

  // TEST PINS
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        scan_en;
  logic        test_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  asrc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .up_valid      (up_valid),
    .up_ready      (up_ready),
    .up_sample     (up_sample),
    .up_mask       (up_mask),
    .up_timestamp  (up_timestamp),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .port0_valid   (port_valid[0]),
    .port0_ready   (port_ready[0]),
    .port0_sample  (port_sample[0]),
    .port0_mask    (port_mask[0]),
    .port0_n       (port_n[0]),
    .port0_cts     (port_cts[0]),
    .port0_update  (port_update[0]),
    .stream0_clk   (stream_clk[0]),
    .stream0_rst_n (stream_rst_n[0]),
    .port1_valid   (port_valid[1]),
    .port1_ready   (port_ready[1]),
    .port1_sample  (port_sample[1]),
    .port1_mask    (port_mask[1]),
    .port1_n       (port_n[1]),
    .port1_cts     (port_cts[1]),
    .port1_update  (port_update[1]),
    .stream1_clk   (stream_clk[1]),
    .stream1_rst_n (stream_rst_n[1]),
    .port2_valid   (port_valid[2]),
    .port2_ready   (port_ready[2]),
    .port2_sample  (port_sample[2]),
    .port2_mask    (port_mask[2]),
    .port2_n       (port_n[2]),
    .port2_cts     (port_cts[2]),
    .port2_update  (port_update[2]),
    .stream2_clk   (stream_clk[2]),
    .stream2_rst_n (stream_rst_n[2]),
    .port3_valid   (port_valid[3]),
    .port3_ready   (port_ready[3]),
    .port3_sample  (port_sample[3]),
    .port3_mask    (port_mask[3]),
    .port3_n       (port_n[3]),
    .port3_cts     (port_cts[3]),
    .port3_update  (port_update[3]),
    .stream3_clk   (stream_clk[3]),
    .stream3_rst_n (stream_rst_n[3]),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );
