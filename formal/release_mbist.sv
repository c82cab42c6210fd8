// The BIST controller against release 1.4's, from the same inputs after a reset.
module release_mbist (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bist_start,
  input  logic        axi_request,
  input  logic [3:0]  port_enable,
  input  logic [3:0]  port_idle,
  input  logic        credits_full,
  input  logic        readback_busy,
  input  logic [4:0]  mbist_fail [4]
);

  // OUTPUTS OF BOTH COPIES
  // Index 0 is release 1.4's controller, index 1 the gated one.
  logic        accept [2];
  logic        busy [2];
  logic        hold [2];
  logic        done [2];
  logic        fail [2];
  logic        refused [2];
  logic [19:0] flags [2];
  logic        mbist_en [2][4];
  logic        mbist_men [2][4];
  logic        mbist_wen [2][4];
  logic        mbist_ren [2][4];
  logic        mbist_hi [2][4];
  logic [8:0]  mbist_addr [2][4];
  logic        mbist_data [2][4];
  logic        mbist_cmp [2][4];
  logic        mbist_clear [2][4];

  asrc_mbist_release released (
    .clk (core_clk), .rst_n (core_rst_n),
    .bist_start, .axi_request, .port_enable, .port_idle, .credits_full, .readback_busy,
    .accept (accept[0]), .busy (busy[0]), .hold (hold[0]), .done (done[0]), .fail (fail[0]),
    .refused (refused[0]), .flags (flags[0]),
    .mbist_en (mbist_en[0]), .mbist_men (mbist_men[0]), .mbist_wen (mbist_wen[0]),
    .mbist_ren (mbist_ren[0]), .mbist_hi (mbist_hi[0]), .mbist_addr (mbist_addr[0]),
    .mbist_data (mbist_data[0]), .mbist_cmp (mbist_cmp[0]), .mbist_clear (mbist_clear[0]),
    .mbist_fail
  );

  asrc_mbist gated (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (1'b0),
    .bist_start, .axi_request, .port_enable, .port_idle, .credits_full, .readback_busy,
    .accept (accept[1]), .busy (busy[1]), .hold (hold[1]), .done (done[1]), .fail (fail[1]),
    .refused (refused[1]), .flags (flags[1]),
    .mbist_en (mbist_en[1]), .mbist_men (mbist_men[1]), .mbist_wen (mbist_wen[1]),
    .mbist_ren (mbist_ren[1]), .mbist_hi (mbist_hi[1]), .mbist_addr (mbist_addr[1]),
    .mbist_data (mbist_data[1]), .mbist_cmp (mbist_cmp[1]), .mbist_clear (mbist_clear[1]),
    .mbist_fail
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
      equal_accept: assert (accept[0] == accept[1]);
      equal_busy: assert (busy[0] == busy[1]);
      equal_hold: assert (hold[0] == hold[1]);
      equal_done: assert (done[0] == done[1]);
      equal_fail: assert (fail[0] == fail[1]);
      equal_refused: assert (refused[0] == refused[1]);
      equal_flags: assert (flags[0] == flags[1]);
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_equal
    always_comb begin
      if (started) begin
        equal_mbist_en: assert (mbist_en[0][port] == mbist_en[1][port]);
        equal_mbist_men: assert (mbist_men[0][port] == mbist_men[1][port]);
        equal_mbist_wen: assert (mbist_wen[0][port] == mbist_wen[1][port]);
        equal_mbist_ren: assert (mbist_ren[0][port] == mbist_ren[1][port]);
        equal_mbist_hi: assert (mbist_hi[0][port] == mbist_hi[1][port]);
        equal_mbist_addr: assert (mbist_addr[0][port] == mbist_addr[1][port]);
        equal_mbist_data: assert (mbist_data[0][port] == mbist_data[1][port]);
        equal_mbist_cmp: assert (mbist_cmp[0][port] == mbist_cmp[1][port]);
        equal_mbist_clear: assert (mbist_clear[0][port] == mbist_clear[1][port]);
      end
    end
  end

endmodule
