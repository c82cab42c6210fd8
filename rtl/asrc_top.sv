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

endmodule
