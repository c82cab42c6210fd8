// One partition's slice of the register file, placed above its partition on the shared bus.

// Synthesis keeps the borders, because decoding shared between the slices would run a wire of
// its own along the strip to each of them.
(* keep_hierarchy *)
module asrc_cfg_slice #(
  parameter logic [1:0] PORT = 2'd0
) (
  // CLOCKS AND RESETS
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // SHARED REGISTER BUS
  // The slave's address, data and strobe registers, which hold still from the execute cycle
  // to the response, and the write commit of the execute cycle.
  input  logic [15:2]  bus_address,
  input  logic [31:0]  bus_write_data,
  input  logic [3:0]   bus_write_strobe,
  input  logic         bus_write,
  input  logic [31:0]  read_in,          // read data of the slices further out
  output logic [31:0]  read_out,

  // CORE-SIDE COPY LOADS
  input  logic         config_load,      // the copies' AXI registers may have changed
  input  logic         coef_bus_load,    // the slave's address or data may have changed

  // PORT ENABLE AND COEFFICIENT COMMANDS
  input  logic         port_enable,
  input  logic         write_issue,
  input  logic         read_issue,
  input  logic [1:0]   readback_port,    // the port that coefficient read-back selects
  input  logic         coef_rvalid_in,   // read-back of the slices further out
  input  logic [31:0]  coef_rdata_in,
  output logic         coef_rvalid_out,
  output logic [31:0]  coef_rdata_out,

  // STATUS
  output logic         idle,
  output logic         overrun,
  output logic         missed,

  // PARTITION CONFIGURATION AND STATUS
  output logic         cfg_enable,
  output logic [31:0]  cfg_rate_inc,
  output logic [19:0]  cfg_n,
  output logic [23:0]  cfg_latency,
  output logic [31:0]  cfg_select,
  output logic [127:0] cfg_gain,
  input  logic         sts_idle,
  input  logic         sts_overrun,
  input  logic         sts_missed,
  input  logic [19:0]  sts_cts,

  // PARTITION COEFFICIENT PORT
  output logic         coef_write,
  output logic         coef_read,
  output logic [9:0]   coef_addr,
  output logic [31:0]  coef_wdata,
  input  logic         coef_rvalid,
  input  logic [31:0]  coef_rdata
);

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  // REGISTERS
  logic [31:0] rate_inc;
  logic [19:0] n_value;
  logic [23:0] latency;
  logic [19:0] channel [8];         // [19:16] select, [15:0] gain

  // CLOCK GATES
  logic        rate_load;
  logic        n_load;
  logic        latency_load;
  logic [7:0]  channel_load;
  logic        status_load;
  logic        rate_clk;
  logic        n_clk;
  logic        latency_clk;
  logic [7:0]  channel_clk;
  logic        config_clk;
  logic        coef_bus_clk;
  logic        status_clk;

  // ADDRESS DECODE
  logic        select_port;
  logic        select_rate;
  logic        select_n;
  logic        select_latency;
  logic        select_cts;
  logic        select_channel;
  logic [2:0]  channel_index;
  logic [31:0] read_value;

  // CORE-DOMAIN STATUS
  logic        idle_seen;
  logic        overrun_seen;
  logic        missed_seen;
  logic [19:0] cts_seen;
  logic        rvalid_seen;
  logic [31:0] rdata_seen;

  // ADDRESS DECODE
  // Port p's registers sit at 0x(p+1)00.
  assign select_port    = bus_address[15:12] == 4'h0 && bus_address[11:8] == 4'(PORT) + 4'h1;
  assign select_rate    = select_port && bus_address[7:2] == 6'h00;
  assign select_n       = select_port && bus_address[7:2] == 6'h01;
  assign select_latency = select_port && bus_address[7:2] == 6'h02;
  assign select_cts     = select_port && bus_address[7:2] == 6'h03;
  assign select_channel = select_port && bus_address[7:5] == 3'b001;
  assign channel_index  = bus_address[4:2];

  // READ DATA
  // Each slice adds its word to the read data of the slices further from the centre, and
  // gives zero when another port or no port register is addressed.
  always_comb begin
    read_value = 32'h0000_0000;
    if (select_rate)
      read_value = rate_inc;
    else if (select_n)
      read_value = {12'h0, n_value};
    else if (select_latency)
      read_value = {8'h0, latency};
    else if (select_cts)
      read_value = {12'h0, cts_seen};
    else if (select_channel)
      read_value = {12'h0, channel[channel_index]};
  end

  assign read_out = read_in | read_value;

  // PORT REGISTERS
  // Each register has a gate of its own on its write decode, and byte strobes stay in the
  // data. The gates are also open during the AXI reset: the simulator applies an asynchronous
  // reset only on an edge of the reset or of the clock, and a reset held low from time zero has
  // no edge of its own.
  assign rate_load    = (bus_write && select_rate) || !axi_rst_n;
  assign n_load       = (bus_write && select_n) || !axi_rst_n;
  assign latency_load = (bus_write && select_latency) || !axi_rst_n;

  asrc_clock_gate u_rate_gate (
    .clk         (axi_clk),
    .enable      (rate_load),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  asrc_clock_gate u_n_gate (
    .clk         (axi_clk),
    .enable      (n_load),
    .test_enable (scan_en),
    .gated_clk   (n_clk)
  );

  asrc_clock_gate u_latency_gate (
    .clk         (axi_clk),
    .enable      (latency_load),
    .test_enable (scan_en),
    .gated_clk   (latency_clk)
  );

  always_ff @(posedge rate_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      rate_inc <= 32'd0;
    end else begin
      rate_inc <= merge_bytes(rate_inc, bus_write_data, bus_write_strobe);
    end
  end

  always_ff @(posedge n_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      n_value <= 20'd6144;
    end else begin
      n_value <= 20'(merge_bytes({12'h0, n_value}, bus_write_data, bus_write_strobe));
    end
  end

  always_ff @(posedge latency_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      latency <= 24'd24000;
    end else begin
      latency <= 24'(merge_bytes({8'h0, latency}, bus_write_data, bus_write_strobe));
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_channel

    assign channel_load[j] = (bus_write && select_channel && channel_index == 3'(j)) || !axi_rst_n;

    asrc_clock_gate u_channel_gate (
      .clk         (axi_clk),
      .enable      (channel_load[j]),
      .test_enable (scan_en),
      .gated_clk   (channel_clk[j])
    );

    always_ff @(posedge channel_clk[j] or negedge axi_rst_n) begin
      if (!axi_rst_n) begin
        channel[j] <= {4'(j), 16'h4000};
      end else begin
        channel[j] <= 20'(merge_bytes({12'h0, channel[j]}, bus_write_data, bus_write_strobe));
      end
    end

  end

  // CONFIGURATION FACING REGISTERS
  asrc_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable  <= 1'b0;
      cfg_n       <= '0;
      cfg_latency <= '0;
      cfg_select  <= '0;
      cfg_gain    <= '0;
    end else begin
      cfg_enable  <= port_enable;
      cfg_n       <= n_value;
      cfg_latency <= latency;
      for (int j = 0; j < 8; j++) begin
        cfg_select[4*j +: 4]  <= channel[j][19:16];
        cfg_gain[16*j +: 16]  <= channel[j][15:0];
      end
    end
  end

  // The rate goes without a core reset because the stream domain keeps counting through
  // one, and a cleared rate would stop its accumulator.
  always_ff @(posedge config_clk) begin
    cfg_rate_inc <= rate_inc;
  end

  // COEFFICIENT FACING REGISTERS
  // Address and data follow the slave's registers, which hold still until the response.
  asrc_clock_gate u_coef_bus_gate (
    .clk         (core_clk),
    .enable      (coef_bus_load),
    .test_enable (scan_en),
    .gated_clk   (coef_bus_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_write <= 1'b0;
      coef_read  <= 1'b0;
    end else begin
      coef_write <= write_issue;
      coef_read  <= read_issue;
    end
  end

  always_ff @(posedge coef_bus_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_addr  <= '0;
      coef_wdata <= '0;
    end else begin
      coef_addr  <= bus_address[11:2];
      coef_wdata <= bus_write_data;
    end
  end

  // STATUS FACING REGISTERS
  // CTS and read-back data load only when the partition's value differs from the copy,
  // which leaves the copy as it would be if it loaded on every edge.
  assign status_load = sts_cts != cts_seen || coef_rdata != rdata_seen;

  asrc_clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      idle_seen    <= 1'b0;
      overrun_seen <= 1'b0;
      missed_seen  <= 1'b0;
      rvalid_seen  <= 1'b0;
    end else begin
      idle_seen    <= sts_idle;
      overrun_seen <= sts_overrun;
      missed_seen  <= sts_missed;
      rvalid_seen  <= coef_rvalid;
    end
  end

  always_ff @(posedge status_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cts_seen   <= '0;
      rdata_seen <= '0;
    end else begin
      cts_seen   <= sts_cts;
      rdata_seen <= coef_rdata;
    end
  end

  assign idle    = idle_seen;
  assign overrun = overrun_seen;
  assign missed  = missed_seen;

  // COEFFICIENT READ-BACK
  // Only the slice of the port that read-back selects adds its word.
  assign coef_rvalid_out = coef_rvalid_in | (readback_port == PORT && rvalid_seen);
  assign coef_rdata_out  = coef_rdata_in | (readback_port == PORT ? rdata_seen : 32'h0000_0000);

endmodule
