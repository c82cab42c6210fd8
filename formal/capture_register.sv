// The partition against a copy whose first capture gate has its test enable inverted, from the same inputs.
module capture_register (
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
  input  logic         out_ready,

  // MEMORY READ DATA
  input  logic [47:0]  hist0_word,         // the word of the next read of u_hist0
  input  logic [47:0]  hist1_word,
  input  logic [31:0]  coef_even_word,
  input  logic [31:0]  coef_odd_word,
  input  logic [31:0]  stamp_word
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

  // HISTORY MEMORY MODEL
  // As in the kit's behavioral model, A_DOUT changes only at a clock edge with the memory
  // enable and the read enable of the port that A_BIST_EN selects, and then to any word. The
  // proof script drives A_DOUT of both copies from hist0_data. The other macros give free
  // words, equal in both copies.
  logic        hist0_read [2];
  logic [47:0] hist0_data;

  assign hist0_read[0] = original.u_hist0.bist_en ? original.u_hist0.bist_men && original.u_hist0.bist_ren
                                                  : original.u_hist0.men && original.u_hist0.ren;
  assign hist0_read[1] = mutant.u_hist0.bist_en ? mutant.u_hist0.bist_men && mutant.u_hist0.bist_ren
                                                : mutant.u_hist0.men && mutant.u_hist0.ren;

  always_ff @(posedge core_clk) begin
    if (hist0_read[0]) begin
      hist0_data <= hist0_word;
    end
  end

  // Both copies read u_hist0 in the same cycles, so one model serves both.
  always_comb begin
    assert (hist0_read[0] == hist0_read[1]);
  end

  // START FROM RESET
  // Both copies start from zeros, as the proof script sets, and outputs are compared from the
  // first core edge with the synchronized core reset asserted.
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!original.core_reset_n) begin
      started <= 1'b1;
    end
  end

  // LANE PRODUCTS
  // A lane's product reaches its sum, two cycles after the sample, only with the lane's first
  // or active strobe. The proof script drives the mutant's product registers from the
  // original's, so that the mutant's datapath behind them merges with the original's. The
  // assertions below show that both copies give their lanes the same sample and coefficient
  // in every cycle whose product is used, so the mutant's sums are those it would compute.
  logic sample_used;

  assign sample_used = original.u_interp.first_pipe[2] || original.u_interp.active_pipe[2]
                    || original.u_interp.mix_pipe[0];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_comb begin
      if (started && sample_used) begin
        assert (mutant.u_interp.g_lane[lane].u_lane.sample == original.u_interp.g_lane[lane].u_lane.sample);
        assert (mutant.u_interp.g_lane[lane].u_lane.coefficient == original.u_interp.g_lane[lane].u_lane.coefficient);
      end
    end
  end

  // MODES
  // Functional and BIST modes hold both test pins low (specification, section Modes).
  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end

  // BIST BUS
  // The controller at the top is cleared by the same synchronized core reset, so its enable
  // is low while the partition is in reset (specification, section Resets). It compares in
  // a cycle with a read of the march, and the march follows the 4 cycles that hand the
  // macros to their BIST port (section Memory BIST).
  logic [1:0] bist_before;                  // mbist_en in the two cycles before

  always_ff @(posedge core_clk) begin
    bist_before <= {bist_before[0], mbist_en};
  end

  always_comb begin
    if (!original.core_reset_n) begin
      assume (!mbist_en);
    end
    if (mbist_cmp) begin
      assume (mbist_en && mbist_men && mbist_ren && &bist_before);
    end
  end

  // BIST AGAINST FILTER PASSES
  // A run starts only while the port is disabled and reports idle, and no enable bit can
  // be set from the start to the end of the run (specification, section Memory BIST).
  logic enable_before;                      // cfg_enable a cycle earlier

  always_ff @(posedge core_clk) begin
    enable_before <= cfg_enable;
  end

  always_comb begin
    if (mbist_en) begin
      assume (!cfg_enable);
    end
    if (mbist_en && !bist_before[0]) begin
      assume (sts_idle[0] && !enable_before);
    end
  end

  // BIST AGAINST THE PASS IN FLIGHT
  // No run begins while a pass is in flight, so from the second cycle of a pass the collar
  // leaves the macros on their functional port and never holds their enables low. The pass
  // reads u_hist0 only from its second cycle on.
  logic in_flight_before;

  always_ff @(posedge core_clk) begin
    in_flight_before <= original.in_flight;
  end

  always_comb begin
    if (started) begin
      bist_low: assert (!original.in_flight || !mbist_en);
      bist_run_low: assert (!original.in_flight || !original.u_bist.run);
      bist_run_disabled: assert (!original.u_bist.run || !original.enable);
      bist_port_functional: assert (!original.in_flight || !original.bist_en);
      bist_no_change: assert (!in_flight_before || !original.u_bist.changed);
      bist_functional: assert (!(original.in_flight && in_flight_before) || !(original.guard || original.bist_en));
      flight_start: assert (!original.pass_start || (original.in_flight && in_flight_before));
      flight_stepping: assert (!original.u_interp.stepping || (original.in_flight && in_flight_before));
      flight_read: assert (!original.interp_hist0_read || (original.in_flight && in_flight_before));
    end
  end

  // FIRST READ AFTER RESET
  // Until the first read after a core reset the original's register holds zero and the
  // mutant's holds the old read data. From that read on both hold the last word read. The
  // filter pass and the BIST collar use the register only after a read of their own.
  logic hist0_loaded;

  always_ff @(posedge core_clk or negedge original.core_reset_n) begin
    if (!original.core_reset_n) begin
      hist0_loaded <= 1'b0;
    end else if (original.capture_load[0]) begin
      hist0_loaded <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (!hist0_loaded || original.hist0_capture == mutant.hist0_capture);
      read_done: assert (!original.interp_hist0_read || hist0_read[0]);
      read_steps: assert (!(original.u_interp.stepping && |original.u_interp.step[7:3]) || hist0_loaded);
      read_filter: assert (!original.u_interp.active_pipe[2] || hist0_loaded);
      read_compare: assert (!(original.u_bist.compare_delay[1] && !original.u_bist.hi_delay[1]) || hist0_loaded);
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    if (started) begin
      assert (scan_out[0] == scan_out[1]);
      assert (bc_done[0] == bc_done[1]);
      assert (sts_idle[0] == sts_idle[1]);
      assert (sts_overrun[0] == sts_overrun[1]);
      assert (sts_missed[0] == sts_missed[1]);
      assert (sts_cts[0] == sts_cts[1]);
      assert (coef_rvalid[0] == coef_rvalid[1]);
      assert (coef_rdata[0] == coef_rdata[1]);
      assert (mbist_fail[0] == mbist_fail[1]);
      assert (out_valid[0] == out_valid[1]);
      assert (out_sample[0] == out_sample[1]);
      assert (out_mask[0] == out_mask[1]);
      assert (out_n[0] == out_n[1]);
      assert (out_cts[0] == out_cts[1]);
      assert (out_update[0] == out_update[1]);
    end
  end

endmodule
