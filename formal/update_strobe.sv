// The partition against a copy with a changed rule for accepted_any, from the same inputs.
module update_strobe (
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

  // OUTPUTS OF BOTH COPIES
  logic [2:0]   scan_out [2];
  logic         bc_done [2];
  logic         sts_idle [2];
  logic         sts_overrun [2];
  logic         sts_missed [2];
  logic [19:0]  sts_cts [2];
  logic         coef_rvalid [2];
  logic [31:0]  coef_rdata [2];
  logic [4:0]   mbist_fail [2];
  logic         out_valid [2];
  logic [191:0] out_sample [2];
  logic [7:0]   out_mask [2];
  logic [19:0]  out_n [2];
  logic [19:0]  out_cts [2];
  logic         out_update [2];

  asrc_port original (
    .core_clk, .core_rst_n, .stream_clk, .stream_rst_n, .test_mode, .scan_en,
    .scan_in, .scan_out (scan_out[0]),
    .bc_valid, .bc_sample, .bc_mask, .bc_timestamp, .bc_done (bc_done[0]), .tb_count,
    .cfg_enable, .cfg_rate_inc, .cfg_n, .cfg_latency, .cfg_select, .cfg_gain,
    .sts_idle (sts_idle[0]), .sts_overrun (sts_overrun[0]), .sts_missed (sts_missed[0]),
    .sts_cts (sts_cts[0]),
    .coef_write, .coef_read, .coef_addr, .coef_wdata, .coef_rvalid (coef_rvalid[0]),
    .coef_rdata (coef_rdata[0]),
    .mbist_en, .mbist_men, .mbist_wen, .mbist_ren, .mbist_hi, .mbist_addr, .mbist_data,
    .mbist_cmp, .mbist_clear, .mbist_fail (mbist_fail[0]),
    .out_valid (out_valid[0]), .out_ready, .out_sample (out_sample[0]),
    .out_mask (out_mask[0]), .out_n (out_n[0]), .out_cts (out_cts[0]),
    .out_update (out_update[0])
  );

  asrc_port_mutant mutant (
    .core_clk, .core_rst_n, .stream_clk, .stream_rst_n, .test_mode, .scan_en,
    .scan_in, .scan_out (scan_out[1]),
    .bc_valid, .bc_sample, .bc_mask, .bc_timestamp, .bc_done (bc_done[1]), .tb_count,
    .cfg_enable, .cfg_rate_inc, .cfg_n, .cfg_latency, .cfg_select, .cfg_gain,
    .sts_idle (sts_idle[1]), .sts_overrun (sts_overrun[1]), .sts_missed (sts_missed[1]),
    .sts_cts (sts_cts[1]),
    .coef_write, .coef_read, .coef_addr, .coef_wdata, .coef_rvalid (coef_rvalid[1]),
    .coef_rdata (coef_rdata[1]),
    .mbist_en, .mbist_men, .mbist_wen, .mbist_ren, .mbist_hi, .mbist_addr, .mbist_data,
    .mbist_cmp, .mbist_clear, .mbist_fail (mbist_fail[1]),
    .out_valid (out_valid[1]), .out_ready, .out_sample (out_sample[1]),
    .out_mask (out_mask[1]), .out_n (out_n[1]), .out_cts (out_cts[1]),
    .out_update (out_update[1])
  );

  // MODES
  // Functional and BIST modes hold both test pins low (specification, section Modes). In
  // shift mode the registers carry scan data and the outputs have no function.
  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end

  // PASS CUT
  // The mixer's done is free but comes only while a pass is in flight, as the proof of the
  // mixer's done shows, and a pass sees at most PASS_INSTANTS instants raised while it is in
  // flight, as the proof of the pass length shows for instants at least 11 core cycles apart
  // (specification, section Clocks, resets and modes).
  localparam int PASS_INSTANTS = 28;

  logic [8:0] pass_instants = '0;

  always_ff @(posedge core_clk) begin
    if (!original.core_reset_n || original.accept) begin
      pass_instants <= '0;
    end else if (original.instant && original.in_flight && !pass_instants[8]) begin
      pass_instants <= pass_instants + 1'b1;
    end
  end

  always_comb begin
    assume (!original.mix_done || original.in_flight);
    assume (pass_instants <= PASS_INSTANTS);
  end

  // EQUAL OUTPUTS
  always_comb begin
    scan_out_equal: assert (scan_out[0] == scan_out[1]);
    bc_done_equal: assert (bc_done[0] == bc_done[1]);
    sts_idle_equal: assert (sts_idle[0] == sts_idle[1]);
    sts_overrun_equal: assert (sts_overrun[0] == sts_overrun[1]);
    sts_missed_equal: assert (sts_missed[0] == sts_missed[1]);
    sts_cts_equal: assert (sts_cts[0] == sts_cts[1]);
    coef_rvalid_equal: assert (coef_rvalid[0] == coef_rvalid[1]);
    coef_rdata_equal: assert (coef_rdata[0] == coef_rdata[1]);
    mbist_fail_equal: assert (mbist_fail[0] == mbist_fail[1]);
    out_valid_equal: assert (out_valid[0] == out_valid[1]);
    out_sample_equal: assert (out_sample[0] == out_sample[1]);
    out_mask_equal: assert (out_mask[0] == out_mask[1]);
    out_n_equal: assert (out_n[0] == out_n[1]);
    out_cts_equal: assert (out_cts[0] == out_cts[1]);
    out_update_equal: assert (out_update[0] == out_update[1]);
  end

endmodule
