// The capture and broadcast against release 1.4's, from the same inputs after a reset.
module release_capture (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         up_valid,
  input  logic [191:0] up_sample,
  input  logic [7:0]   up_mask,
  input  logic [31:0]  up_timestamp,
  input  logic         bc_done [4],
  input  logic         bist_hold
);

  // OUTPUTS OF BOTH COPIES
  // Index 0 is release 1.4's capture, index 1 the gated one.
  logic         up_ready [2];
  logic         bc_valid [2][4];
  logic [191:0] bc_sample [2][4];
  logic [7:0]   bc_mask [2][4];
  logic [31:0]  bc_timestamp [2][4];
  logic         credits_full [2];

  asrc_capture_release released (
    .clk (core_clk), .rst_n (core_rst_n),
    .up_valid, .up_ready (up_ready[0]), .up_sample, .up_mask, .up_timestamp,
    .bc_valid (bc_valid[0]), .bc_sample (bc_sample[0]), .bc_mask (bc_mask[0]),
    .bc_timestamp (bc_timestamp[0]), .bc_done, .bist_hold, .credits_full (credits_full[0])
  );

  asrc_capture gated (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (1'b0),
    .up_valid, .up_ready (up_ready[1]), .up_sample, .up_mask, .up_timestamp,
    .bc_valid (bc_valid[1]), .bc_sample (bc_sample[1]), .bc_mask (bc_mask[1]),
    .bc_timestamp (bc_timestamp[1]), .bc_done, .bist_hold, .credits_full (credits_full[1])
  );

  // START FROM RESET
  // Both copies start from zeros, as the proof script sets, and outputs are compared from
  // the first core edge with the reset asserted.
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      started <= 1'b1;
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    if (started) begin
      equal_up_ready: assert (up_ready[0] == up_ready[1]);
      equal_credits_full: assert (credits_full[0] == credits_full[1]);
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_equal
    always_comb begin
      if (started) begin
        equal_bc_valid: assert (bc_valid[0][port] == bc_valid[1][port]);
        equal_bc_sample: assert (bc_sample[0][port] == bc_sample[1][port]);
        equal_bc_mask: assert (bc_mask[0][port] == bc_mask[1][port]);
        equal_bc_timestamp: assert (bc_timestamp[0][port] == bc_timestamp[1][port]);
      end
    end
  end

endmodule
