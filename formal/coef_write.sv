// The partition without the filter read in its even coefficient write enable, loaded as the
// register file allows.
module coef_write (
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

  logic sts_idle;

  asrc_port partition (
    .core_clk, .core_rst_n, .stream_clk, .stream_rst_n, .test_mode, .scan_en,
    .scan_in, .scan_out (),
    .bc_valid, .bc_sample, .bc_mask, .bc_timestamp, .bc_done (), .tb_count,
    .cfg_enable, .cfg_rate_inc, .cfg_n, .cfg_latency, .cfg_select, .cfg_gain,
    .sts_idle, .sts_overrun (), .sts_missed (), .sts_cts (),
    .coef_write, .coef_read, .coef_addr, .coef_wdata, .coef_rvalid (), .coef_rdata (),
    .mbist_en, .mbist_men, .mbist_wen, .mbist_ren, .mbist_hi, .mbist_addr, .mbist_data,
    .mbist_cmp, .mbist_clear, .mbist_fail (),
    .out_valid (), .out_ready, .out_sample (), .out_mask (), .out_n (), .out_cts (),
    .out_update ()
  );

  // COEFFICIENT LOADS
  // A load is accepted only while the port reports idle (interface specification, sections
  // Coefficient load and readback, and Conflicts). The register file registers sts_idle,
  // decides, and drives coef_write two registers later, so the strobe comes three cycles
  // after an idle report, as the coef_regs proof shows. A write that a core reset cut is
  // issued again after the reset without a new idle report; the coef_regs proof shows that
  // the register file's reset was then low at one of the last RECENT - 1 core edges and
  // the port's enable low at each of the last RECENT. This partition's own reset lies within
  // one edge of the register file's, so its reset was low at one of the last RECENT. No other
  // input is constrained, so resets, BIST, scan and the port enable are free.
  localparam int RECENT = 6;

  logic [2:0]        idle_before;           // sts_idle one, two and three cycles before
  logic [RECENT-1:0] reset_before;          // core reset low at the last RECENT edges
  logic [RECENT-1:0] enable_before;         // cfg_enable at the last RECENT edges

  always_ff @(posedge core_clk) begin
    idle_before <= {idle_before[1:0], sts_idle};
    reset_before <= {reset_before[RECENT-2:0], !partition.core_reset_n};
    enable_before <= {enable_before[RECENT-2:0], cfg_enable};
  end

  always_comb begin
    if (coef_write) begin
      assume (idle_before[2] || (reset_before != '0 && enable_before == '0));
    end
  end

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!partition.core_reset_n) begin
      started <= 1'b1;
    end
  end

  // LOAD AGAINST FILTER READ
  // The even macro's write enable is then the one that the design gives.
  always_comb begin
    if (started) begin
      assert (!(partition.coef_load && partition.interp_coef_read));
      assert (partition.coef_even_wen == (partition.coef_load && !partition.coef_odd && !partition.interp_coef_read));
    end
  end

endmodule
