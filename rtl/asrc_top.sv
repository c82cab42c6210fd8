// Audio clock regenerator and mixer for four HDMI ports, with register file, time base and memory BIST.
module asrc_top (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // UPSTREAM INPUT
  input  logic         up_valid,
  output logic         up_ready,
  input  logic [191:0] up_sample,
  input  logic [7:0]   up_mask,
  input  logic [31:0]  up_timestamp,

  // AXI4-LITE
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // PORT 0
  output logic         port0_valid,
  input  logic         port0_ready,
  output logic [191:0] port0_sample,
  output logic [7:0]   port0_mask,
  output logic [19:0]  port0_n,
  output logic [19:0]  port0_cts,
  output logic         port0_update,
  input  logic         stream0_clk,
  input  logic         stream0_rst_n,

  // PORT 1
  output logic         port1_valid,
  input  logic         port1_ready,
  output logic [191:0] port1_sample,
  output logic [7:0]   port1_mask,
  output logic [19:0]  port1_n,
  output logic [19:0]  port1_cts,
  output logic         port1_update,
  input  logic         stream1_clk,
  input  logic         stream1_rst_n,

  // PORT 2
  output logic         port2_valid,
  input  logic         port2_ready,
  output logic [191:0] port2_sample,
  output logic [7:0]   port2_mask,
  output logic [19:0]  port2_n,
  output logic [19:0]  port2_cts,
  output logic         port2_update,
  input  logic         stream2_clk,
  input  logic         stream2_rst_n,

  // PORT 3
  output logic         port3_valid,
  input  logic         port3_ready,
  output logic [191:0] port3_sample,
  output logic [7:0]   port3_mask,
  output logic [19:0]  port3_n,
  output logic [19:0]  port3_cts,
  output logic         port3_update,
  input  logic         stream3_clk,
  input  logic         stream3_rst_n,

  // TEST
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  // CLOCKS AND RESETS
  logic axi_clock;
  logic core_reset_n;
  logic axi_reset_n;

  // BROADCAST AND TIME BASE
  logic         bc_valid [4];
  logic [191:0] bc_sample [4];
  logic [7:0]   bc_mask [4];
  logic [31:0]  bc_timestamp [4];
  logic         bc_done [4];
  logic [31:0]  tb_count [4];
  logic         credits_full;

  // CONFIGURATION AND STATUS
  logic         cfg_enable [4];
  logic [31:0]  cfg_rate_inc [4];
  logic [19:0]  cfg_n [4];
  logic [23:0]  cfg_latency [4];
  logic [31:0]  cfg_select [4];
  logic [127:0] cfg_gain [4];
  logic         sts_idle [4];
  logic         sts_overrun [4];
  logic         sts_missed [4];
  logic [19:0]  sts_cts [4];

  // COEFFICIENT LOAD AND READBACK
  logic         coef_write [4];
  logic         coef_read [4];
  logic [9:0]   coef_addr [4];
  logic [31:0]  coef_wdata [4];
  logic         coef_rvalid [4];
  logic [31:0]  coef_rdata [4];

  // MEMORY BIST
  logic         mbist_en [4];
  logic         mbist_men [4];
  logic         mbist_wen [4];
  logic         mbist_ren [4];
  logic         mbist_hi [4];
  logic [8:0]   mbist_addr [4];
  logic         mbist_data [4];
  logic         mbist_cmp [4];
  logic         mbist_clear [4];
  logic [4:0]   mbist_fail [4];
  logic [3:0]   port_enable_view;
  logic [3:0]   port_idle;
  logic         readback_busy;
  logic         bist_request;
  logic         bist_accept;
  logic         bist_busy;
  logic         bist_hold;
  logic         bist_refused;
  logic [19:0]  bist_flags;

  // CLOCKS AND RESETS
  // Scan shifts the AXI domain on the core clock.
  asrc_clock_mux u_axi_clock_mux (
    .func_clk  (axi_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk       (axi_clock)
  );

  asrc_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  asrc_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_axi_reset_sync (
    .clk       (axi_clock),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_reset_n)
  );

  // REGISTER FILE
  asrc_regs u_regs (
    .axi_clk          (axi_clock),
    .axi_rst_n        (axi_reset_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .cfg_enable       (cfg_enable),
    .cfg_rate_inc     (cfg_rate_inc),
    .cfg_n            (cfg_n),
    .cfg_latency      (cfg_latency),
    .cfg_select       (cfg_select),
    .cfg_gain         (cfg_gain),
    .sts_idle         (sts_idle),
    .sts_overrun      (sts_overrun),
    .sts_missed       (sts_missed),
    .sts_cts          (sts_cts),
    .coef_write       (coef_write),
    .coef_read        (coef_read),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_rvalid      (coef_rvalid),
    .coef_rdata       (coef_rdata),
    .port_enable_view (port_enable_view),
    .port_idle        (port_idle),
    .readback_busy    (readback_busy),
    .bist_request     (bist_request),
    .bist_accept      (bist_accept),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_refused     (bist_refused),
    .bist_flags       (bist_flags)
  );

  // TIME BASE
  asrc_timebase u_timebase (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .tb_count (tb_count)
  );

  // CAPTURE AND BROADCAST
  asrc_capture u_capture (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .up_valid     (up_valid),
    .up_ready     (up_ready),
    .up_sample    (up_sample),
    .up_mask      (up_mask),
    .up_timestamp (up_timestamp),
    .bc_valid     (bc_valid),
    .bc_sample    (bc_sample),
    .bc_mask      (bc_mask),
    .bc_timestamp (bc_timestamp),
    .bc_done      (bc_done),
    .bist_hold    (bist_hold),
    .credits_full (credits_full)
  );

  // MEMORY BIST
  asrc_mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .bist_start    (bist_start),
    .axi_request   (bist_request),
    .port_enable   (port_enable_view),
    .port_idle     (port_idle),
    .credits_full  (credits_full),
    .readback_busy (readback_busy),
    .accept        (bist_accept),
    .busy          (bist_busy),
    .hold          (bist_hold),
    .done          (bist_done),
    .fail          (bist_fail),
    .refused       (bist_refused),
    .flags         (bist_flags),
    .mbist_en      (mbist_en),
    .mbist_men     (mbist_men),
    .mbist_wen     (mbist_wen),
    .mbist_ren     (mbist_ren),
    .mbist_hi      (mbist_hi),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_cmp     (mbist_cmp),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (mbist_fail)
  );

  // PARTITIONS
  // Each partition takes the raw core and stream resets and synchronizes them itself.
  asrc_port u_port0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .stream_clk   (stream0_clk),
    .stream_rst_n (stream0_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6:4]),
    .scan_out     (scan_out[6:4]),
    .bc_valid     (bc_valid[0]),
    .bc_sample    (bc_sample[0]),
    .bc_mask      (bc_mask[0]),
    .bc_timestamp (bc_timestamp[0]),
    .bc_done      (bc_done[0]),
    .tb_count     (tb_count[0]),
    .cfg_enable   (cfg_enable[0]),
    .cfg_rate_inc (cfg_rate_inc[0]),
    .cfg_n        (cfg_n[0]),
    .cfg_latency  (cfg_latency[0]),
    .cfg_select   (cfg_select[0]),
    .cfg_gain     (cfg_gain[0]),
    .sts_idle     (sts_idle[0]),
    .sts_overrun  (sts_overrun[0]),
    .sts_missed   (sts_missed[0]),
    .sts_cts      (sts_cts[0]),
    .coef_write   (coef_write[0]),
    .coef_read    (coef_read[0]),
    .coef_addr    (coef_addr[0]),
    .coef_wdata   (coef_wdata[0]),
    .coef_rvalid  (coef_rvalid[0]),
    .coef_rdata   (coef_rdata[0]),
    .mbist_en     (mbist_en[0]),
    .mbist_men    (mbist_men[0]),
    .mbist_wen    (mbist_wen[0]),
    .mbist_ren    (mbist_ren[0]),
    .mbist_hi     (mbist_hi[0]),
    .mbist_addr   (mbist_addr[0]),
    .mbist_data   (mbist_data[0]),
    .mbist_cmp    (mbist_cmp[0]),
    .mbist_clear  (mbist_clear[0]),
    .mbist_fail   (mbist_fail[0]),
    .out_valid    (port0_valid),
    .out_ready    (port0_ready),
    .out_sample   (port0_sample),
    .out_mask     (port0_mask),
    .out_n        (port0_n),
    .out_cts      (port0_cts),
    .out_update   (port0_update)
  );

  asrc_port u_port1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .stream_clk   (stream1_clk),
    .stream_rst_n (stream1_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:7]),
    .scan_out     (scan_out[9:7]),
    .bc_valid     (bc_valid[1]),
    .bc_sample    (bc_sample[1]),
    .bc_mask      (bc_mask[1]),
    .bc_timestamp (bc_timestamp[1]),
    .bc_done      (bc_done[1]),
    .tb_count     (tb_count[1]),
    .cfg_enable   (cfg_enable[1]),
    .cfg_rate_inc (cfg_rate_inc[1]),
    .cfg_n        (cfg_n[1]),
    .cfg_latency  (cfg_latency[1]),
    .cfg_select   (cfg_select[1]),
    .cfg_gain     (cfg_gain[1]),
    .sts_idle     (sts_idle[1]),
    .sts_overrun  (sts_overrun[1]),
    .sts_missed   (sts_missed[1]),
    .sts_cts      (sts_cts[1]),
    .coef_write   (coef_write[1]),
    .coef_read    (coef_read[1]),
    .coef_addr    (coef_addr[1]),
    .coef_wdata   (coef_wdata[1]),
    .coef_rvalid  (coef_rvalid[1]),
    .coef_rdata   (coef_rdata[1]),
    .mbist_en     (mbist_en[1]),
    .mbist_men    (mbist_men[1]),
    .mbist_wen    (mbist_wen[1]),
    .mbist_ren    (mbist_ren[1]),
    .mbist_hi     (mbist_hi[1]),
    .mbist_addr   (mbist_addr[1]),
    .mbist_data   (mbist_data[1]),
    .mbist_cmp    (mbist_cmp[1]),
    .mbist_clear  (mbist_clear[1]),
    .mbist_fail   (mbist_fail[1]),
    .out_valid    (port1_valid),
    .out_ready    (port1_ready),
    .out_sample   (port1_sample),
    .out_mask     (port1_mask),
    .out_n        (port1_n),
    .out_cts      (port1_cts),
    .out_update   (port1_update)
  );

  asrc_port u_port2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .stream_clk   (stream2_clk),
    .stream_rst_n (stream2_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[12:10]),
    .scan_out     (scan_out[12:10]),
    .bc_valid     (bc_valid[2]),
    .bc_sample    (bc_sample[2]),
    .bc_mask      (bc_mask[2]),
    .bc_timestamp (bc_timestamp[2]),
    .bc_done      (bc_done[2]),
    .tb_count     (tb_count[2]),
    .cfg_enable   (cfg_enable[2]),
    .cfg_rate_inc (cfg_rate_inc[2]),
    .cfg_n        (cfg_n[2]),
    .cfg_latency  (cfg_latency[2]),
    .cfg_select   (cfg_select[2]),
    .cfg_gain     (cfg_gain[2]),
    .sts_idle     (sts_idle[2]),
    .sts_overrun  (sts_overrun[2]),
    .sts_missed   (sts_missed[2]),
    .sts_cts      (sts_cts[2]),
    .coef_write   (coef_write[2]),
    .coef_read    (coef_read[2]),
    .coef_addr    (coef_addr[2]),
    .coef_wdata   (coef_wdata[2]),
    .coef_rvalid  (coef_rvalid[2]),
    .coef_rdata   (coef_rdata[2]),
    .mbist_en     (mbist_en[2]),
    .mbist_men    (mbist_men[2]),
    .mbist_wen    (mbist_wen[2]),
    .mbist_ren    (mbist_ren[2]),
    .mbist_hi     (mbist_hi[2]),
    .mbist_addr   (mbist_addr[2]),
    .mbist_data   (mbist_data[2]),
    .mbist_cmp    (mbist_cmp[2]),
    .mbist_clear  (mbist_clear[2]),
    .mbist_fail   (mbist_fail[2]),
    .out_valid    (port2_valid),
    .out_ready    (port2_ready),
    .out_sample   (port2_sample),
    .out_mask     (port2_mask),
    .out_n        (port2_n),
    .out_cts      (port2_cts),
    .out_update   (port2_update)
  );

  asrc_port u_port3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .stream_clk   (stream3_clk),
    .stream_rst_n (stream3_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:13]),
    .scan_out     (scan_out[15:13]),
    .bc_valid     (bc_valid[3]),
    .bc_sample    (bc_sample[3]),
    .bc_mask      (bc_mask[3]),
    .bc_timestamp (bc_timestamp[3]),
    .bc_done      (bc_done[3]),
    .tb_count     (tb_count[3]),
    .cfg_enable   (cfg_enable[3]),
    .cfg_rate_inc (cfg_rate_inc[3]),
    .cfg_n        (cfg_n[3]),
    .cfg_latency  (cfg_latency[3]),
    .cfg_select   (cfg_select[3]),
    .cfg_gain     (cfg_gain[3]),
    .sts_idle     (sts_idle[3]),
    .sts_overrun  (sts_overrun[3]),
    .sts_missed   (sts_missed[3]),
    .sts_cts      (sts_cts[3]),
    .coef_write   (coef_write[3]),
    .coef_read    (coef_read[3]),
    .coef_addr    (coef_addr[3]),
    .coef_wdata   (coef_wdata[3]),
    .coef_rvalid  (coef_rvalid[3]),
    .coef_rdata   (coef_rdata[3]),
    .mbist_en     (mbist_en[3]),
    .mbist_men    (mbist_men[3]),
    .mbist_wen    (mbist_wen[3]),
    .mbist_ren    (mbist_ren[3]),
    .mbist_hi     (mbist_hi[3]),
    .mbist_addr   (mbist_addr[3]),
    .mbist_data   (mbist_data[3]),
    .mbist_cmp    (mbist_cmp[3]),
    .mbist_clear  (mbist_clear[3]),
    .mbist_fail   (mbist_fail[3]),
    .out_valid    (port3_valid),
    .out_ready    (port3_ready),
    .out_sample   (port3_sample),
    .out_mask     (port3_mask),
    .out_n        (port3_n),
    .out_cts      (port3_cts),
    .out_update   (port3_update)
  );

  // TOP SCAN CHAINS
  // Chains 0 to 3 are stitched in the layout flow.
  assign scan_out[3:0] = 4'b0000;

endmodule
