// The mixer's done of the partition, which comes only while a filter pass is in flight.
module mixer_done (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         stream_clk,
  input  logic         stream_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  input  logic         bc_valid,
  input  logic [191:0] bc_sample,
  input  logic [7:0]   bc_mask,
  input  logic [31:0]  bc_timestamp,
  input  logic [31:0]  tb_count,
  input  logic         cfg_enable,
  input  logic [31:0]  cfg_rate_inc,
  input  logic [19:0]  cfg_n,
  input  logic [23:0]  cfg_latency,
  input  logic [31:0]  cfg_select,
  input  logic [127:0] cfg_gain,
  input  logic         coef_write,
  input  logic         coef_read,
  input  logic [9:0]   coef_addr,
  input  logic [31:0]  coef_wdata,
  input  logic         mbist_en,
  input  logic         mbist_men,
  input  logic         mbist_wen,
  input  logic         mbist_ren,
  input  logic         mbist_hi,
  input  logic [8:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_cmp,
  input  logic         mbist_clear,
  input  logic         out_ready
);

  asrc_port port (
    .core_clk, .core_rst_n, .stream_clk, .stream_rst_n, .test_mode, .scan_en, .scan_in,
    .scan_out (),
    .bc_valid, .bc_sample, .bc_mask, .bc_timestamp, .bc_done (), .tb_count,
    .cfg_enable, .cfg_rate_inc, .cfg_n, .cfg_latency, .cfg_select, .cfg_gain,
    .sts_idle (), .sts_overrun (), .sts_missed (), .sts_cts (),
    .coef_write, .coef_read, .coef_addr, .coef_wdata, .coef_rvalid (), .coef_rdata (),
    .mbist_en, .mbist_men, .mbist_wen, .mbist_ren, .mbist_hi, .mbist_addr, .mbist_data,
    .mbist_cmp, .mbist_clear, .mbist_fail (),
    .out_valid (), .out_ready, .out_sample (), .out_mask (), .out_n (), .out_cts (),
    .out_update ()
  );

  // MODES
  // Functional and BIST modes hold both test pins low (specification, section Modes).
  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end

  // DONE IN FLIGHT
  always_comb begin
    done_in_flight: assert (!port.mix_done || port.in_flight);
  end

endmodule
