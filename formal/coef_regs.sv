// Coefficient loads leave the register file only three cycles after an idle report of their
// partition, or soon after a core reset to a partition that has stayed disabled.
module coef_regs (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         axi_rst_pin,
  input  logic         core_rst_pin,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_rready,
  input  logic         sts_idle [4],
  input  logic         sts_overrun [4],
  input  logic         sts_missed [4],
  input  logic [19:0]  sts_cts [4],
  input  logic         coef_rvalid [4],
  input  logic [31:0]  coef_rdata [4],
  input  logic         bist_accept,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic         bist_refused,
  input  logic [19:0]  bist_flags
);

  logic coef_write [4];
  logic cfg_enable [4];

  // CLOCKS AND RESETS
  // The AXI clock is the core clock divided by 2, rising with every other core edge, as the
  // interface specification gives it: the second write after a core reset relies on the
  // AXI master's next handshake coming core edges after the first write's response. Each
  // reset arrives through its synchronizer, so it may assert at any step but rises only with
  // an edge of its clock.
  (* gclk *) logic formal_clock;
  logic [1:0] phase = 2'b00;

  always_ff @(posedge formal_clock) begin
    phase <= phase + 2'd1;
  end

  always_comb begin
    assume (core_clk == phase[0]);
    assume (axi_clk == (phase[1] ^ phase[0]));
  end

  // Each reset pin asserts its reset at once and releases it at the next edge of its clock.
  logic core_rst_n;
  logic axi_rst_n;

  always_ff @(posedge core_clk or negedge core_rst_pin) begin
    if (!core_rst_pin) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_pin) begin
    if (!axi_rst_pin) begin
      axi_rst_n <= 1'b0;
    end else begin
      axi_rst_n <= 1'b1;
    end
  end

  asrc_regs register_file (
    .axi_clk, .axi_rst_n, .core_clk, .core_rst_n, .scan_en (1'b0),
    .s_axi_awaddr, .s_axi_awvalid, .s_axi_awready (), .s_axi_wdata, .s_axi_wstrb,
    .s_axi_wvalid, .s_axi_wready (), .s_axi_bresp (), .s_axi_bvalid (), .s_axi_bready,
    .s_axi_araddr, .s_axi_arvalid, .s_axi_arready (), .s_axi_rdata (), .s_axi_rresp (),
    .s_axi_rvalid (), .s_axi_rready,
    .cfg_enable, .cfg_rate_inc (), .cfg_n (), .cfg_latency (), .cfg_select (), .cfg_gain (),
    .sts_idle, .sts_overrun, .sts_missed, .sts_cts,
    .coef_write, .coef_read (), .coef_addr (), .coef_wdata (), .coef_rvalid, .coef_rdata,
    .port_enable_view (), .port_idle (), .readback_busy (), .bist_request (),
    .bist_accept, .bist_busy, .bist_done, .bist_fail, .bist_refused, .bist_flags
  );

  // START FROM RESET
  // The check starts at the first core edge at which both resets are low together, as at
  // power-up: the owed write and its wait count are cleared by the AXI reset alone, and the
  // core-domain registers by the core reset alone. Either reset may come alone later.
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n && !axi_rst_n) begin
      started <= 1'b1;
    end
  end

  // IDLE BEFORE EACH LOAD
  // A load comes three cycles after an idle report of its partition, or it is the second
  // write after a core reset (interface specification, section Conflicts, "AXI during a core
  // reset"): the reset was low at one of the last RECENT - 1 core edges, and the port's
  // enable was low at each of the last RECENT. The partition then has no filter pass in
  // flight, since its own reset lies within one edge of the register file's and a pass
  // starts only while it is enabled. The coef_write proof assumes the same with its own reset
  // within RECENT edges.
  localparam int RECENT = 6;

  // The histories start as though no partition were idle, no reset seen and every port
  // enabled, so that they cannot pass a load before the check has seen those edges.
  logic [3:0][2:0]        idle_before = '0;   // sts_idle one, two and three cycles before
  logic [RECENT-2:0]      reset_before = '0;  // core reset low at the last RECENT - 1 edges
  logic [3:0][RECENT-1:0] enable_before = '1; // cfg_enable at the last RECENT edges

  always_ff @(posedge core_clk) begin
    reset_before <= {reset_before[RECENT-3:0], !core_rst_n};
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    always_ff @(posedge core_clk) begin
      idle_before[port] <= {idle_before[port][1:0], sts_idle[port]};
      enable_before[port] <= {enable_before[port][RECENT-2:0], cfg_enable[port]};
    end

    always_comb begin
      if (started && coef_write[port]) begin
        assert (idle_before[port][2] || (reset_before != '0 && enable_before[port] == '0));
      end
    end
  end

endmodule
