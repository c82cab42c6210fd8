// One port partition: history, interpolator, ratio tracker, mixer, N/CTS and BIST collar.
module asrc_port #(
  parameter int LANES = 2
) (
  // CLOCKS AND TEST
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         stream_clk,
  input  logic         stream_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,

  // BROADCAST AND TIME BASE
  input  logic         bc_valid,
  input  logic [191:0] bc_sample,
  input  logic [7:0]   bc_mask,
  input  logic [31:0]  bc_timestamp,
  output logic         bc_done,
  input  logic [31:0]  tb_count,

  // CONFIGURATION AND STATUS
  input  logic         cfg_enable,
  input  logic [31:0]  cfg_rate_inc,
  input  logic [19:0]  cfg_n,
  input  logic [23:0]  cfg_latency,
  input  logic [31:0]  cfg_select,
  input  logic [127:0] cfg_gain,
  output logic         sts_idle,
  output logic         sts_overrun,
  output logic         sts_missed,
  output logic [19:0]  sts_cts,

  // COEFFICIENT LOAD AND READBACK
  input  logic         coef_write,
  input  logic         coef_read,
  input  logic [9:0]   coef_addr,
  input  logic [31:0]  coef_wdata,
  output logic         coef_rvalid,
  output logic [31:0]  coef_rdata,

  // MEMORY BIST
  input  logic         mbist_en,
  input  logic         mbist_men,
  input  logic         mbist_wen,
  input  logic         mbist_ren,
  input  logic         mbist_hi,
  input  logic [8:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_cmp,
  input  logic         mbist_clear,
  output logic [4:0]   mbist_fail,

  // OUTPUT FRAME
  output logic         out_valid,
  input  logic         out_ready,
  output logic [191:0] out_sample,
  output logic [7:0]   out_mask,
  output logic [19:0]  out_n,
  output logic [19:0]  out_cts,
  output logic         out_update
);

endmodule
