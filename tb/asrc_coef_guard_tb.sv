// Testbench of coefficient loads at the partition pins that meet the partition's own filter reads.
module asrc_coef_guard_tb;

  import asrc_model_pkg::*;

  localparam real CORE_PERIOD   = 8.680;
  localparam int  SOURCE_PERIOD = 600;       // core cycles between upstream frames
  localparam int  VALID_FRAMES  = 6;         // frames of a valid window that each port must deliver
  localparam int  MIN_LOADS     = 1000;      // loads against filter reads that each port must see

  // Every prototype coefficient is 512, so that a valid window passes a constant source
  // unchanged (phase 31 loses 8 f of 2^17, which moves no sample within +-31). The forced
  // loads carry another word, which shows in the frames wherever one lands.
  localparam logic [31:0] FLAT_WORD = 32'h0200_0200;
  localparam logic [31:0] LOAD_WORD = 32'h7FFF_8001;
  localparam int          SOURCE [8] = '{3, -7, 11, -13, 17, -19, 23, -29};

  // PORT SETTINGS
  localparam real STREAM_PERIOD [4] = '{13.333, 20.000, 33.670, 53.872};   // ns
  localparam int  N_VALUE [4]       = '{6144, 6272, 6400, 5120};
  localparam int  LATENCY           = 3000;
  localparam int  SELECT [4][8]     = '{'{0, 1, 2, 3, 4, 5, 6, 7},
                                        '{7, 6, 5, 4, 3, 2, 1, 0},
                                        '{5, 5, 0, 3, 6, 1, 2, 4},
                                        '{1, 0, 3, 2, 5, 4, 7, 6}};
  localparam logic [15:0] GAIN [4][8] = '{'{16'h4000, 16'h4000, 16'h4000, 16'h4000, 16'h4000, 16'h4000, 16'h4000, 16'h4000},
                                          '{16'h2000, 16'h7FFF, 16'hC000, 16'h0001, 16'h4000, 16'h6000, 16'h4000, 16'h4000},
                                          '{16'h8000, 16'h3000, 16'hA000, 16'h5000, 16'h4000, 16'hFFFF, 16'h7000, 16'h1234},
                                          '{16'h4000, 16'hE000, 16'h4000, 16'h2000, 16'h4000, 16'h7FFF, 16'h4000, 16'hC000}};

`include "asrc_top_instance.svh"

`include "asrc_bench_support.svh"

  // AXI MASTER
  // Requests change on falling AXI edges, and answers are taken at the rising ones.
  task automatic axi_write(logic [15:0] addr, logic [31:0] data, output logic [1:0] resp);
    @(negedge axi_clk);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do
      @(posedge axi_clk);
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    @(negedge axi_clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    do
      @(posedge axi_clk);
    while (s_axi_bvalid !== 1'b1);
    resp = s_axi_bresp;
    @(negedge axi_clk);
    s_axi_bready = 0;
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge axi_clk);
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    do
      @(posedge axi_clk);
    while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    do
      @(posedge axi_clk);
    while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(negedge axi_clk);
    s_axi_rready = 0;
  endtask

  task automatic write_expect(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("write of 0x%08h to 0x%04h: response %0d", data, addr, resp));
  endtask

  // UPSTREAM SOURCE
  // A constant frame every SOURCE_PERIOD cycles, held until it is taken.
  bit     source_on;
  int     source_frames;
  longint source_due;

  function automatic logic [191:0] source_bus();
    logic [191:0] bus;
    for (int ch = 0; ch < 8; ch++)
      bus[24*ch +: 24] = 24'(SOURCE[ch]);
    return bus;
  endfunction

  always @(posedge core_clk)
    if (up_valid && up_ready === 1'b1) begin
      source_frames++;
      source_due = cycle + SOURCE_PERIOD;
    end

  always @(negedge core_clk) begin
    up_valid = source_on && cycle >= source_due;
    up_sample = source_bus();
    up_mask = 8'hFF;
    up_timestamp = 32'h0010_0000 + 32'(source_frames * SOURCE_PERIOD);
  end

  // PORT SINKS
  // A frame is either of an invalid window, all zero, or the source passed through the
  // port's select and gain.
  int frames [4];
  int valid_frames [4];

  function automatic void expected_frame(int i, output logic [191:0] sample, output logic [7:0] mask);
    for (int j = 0; j < 8; j++) begin
      sample[24*j +: 24] = 24'(sat24((longint'(SOURCE[SELECT[i][j]]) * longint'(signed'(GAIN[i][j])) +
                                      64'sd8192) >>> 14));
      mask[j] = 1'b1;
    end
  endfunction

  function automatic void frame_seen(int i);
    logic [191:0] sample;
    logic [7:0]   mask;
    frames[i]++;
    if (port_sample[i] === '0 && port_mask[i] === '0)
      return;
    expected_frame(i, sample, mask);
    if (port_sample[i] !== sample || port_mask[i] !== mask) begin
      fail($sformatf("port %0d: frame %0d is %h mask %h, expected %h mask %h", i, frames[i], port_sample[i],
                     port_mask[i], sample, mask));
      return;
    end
    valid_frames[i]++;
  endfunction

  always @(posedge core_clk)
    for (int i = 0; i < 4; i++)
      if (port_valid[i] === 1'b1 && port_ready[i])
        frame_seen(i);

  // LOADS AGAINST FILTER READS
  // While guard_on is set, the load strobe at each partition's coef_write pin follows its
  // interpolator's step, which registers the coefficient read one cycle later, so every load
  // reaches the partition's load register in a cycle that reads both coefficient memories.
  // The register file never sends such a load (design review case R1), so only the
  // partition's own interlock stands between it and the macros. The word address walks the
  // whole window, so both memories are addressed.
  bit         guard_on;
  logic       stepping [4];
  logic       load_strobe [4];
  logic [9:0] load_address [4];
  int         loads [4];

  assign stepping[0] = dut.u_port0.u_interp.stepping;
  assign stepping[1] = dut.u_port1.u_interp.stepping;
  assign stepping[2] = dut.u_port2.u_interp.stepping;
  assign stepping[3] = dut.u_port3.u_interp.stepping;

  always @(negedge core_clk)
    for (int i = 0; i < 4; i++)
      load_strobe[i] = guard_on && stepping[i] === 1'b1;

  always @(posedge core_clk)
    for (int i = 0; i < 4; i++)
      if (load_strobe[i]) begin
        loads[i]++;
        load_address[i] <= load_address[i] + 10'd37;
      end

  task automatic force_loads();
    force dut.u_port0.coef_write = load_strobe[0];
    force dut.u_port0.coef_addr = load_address[0];
    force dut.u_port0.coef_wdata = LOAD_WORD;
    force dut.u_port1.coef_write = load_strobe[1];
    force dut.u_port1.coef_addr = load_address[1];
    force dut.u_port1.coef_wdata = LOAD_WORD;
    force dut.u_port2.coef_write = load_strobe[2];
    force dut.u_port2.coef_addr = load_address[2];
    force dut.u_port2.coef_wdata = LOAD_WORD;
    force dut.u_port3.coef_write = load_strobe[3];
    force dut.u_port3.coef_addr = load_address[3];
    force dut.u_port3.coef_wdata = LOAD_WORD;
  endtask

  task automatic release_loads();
    release dut.u_port0.coef_write;
    release dut.u_port0.coef_addr;
    release dut.u_port0.coef_wdata;
    release dut.u_port1.coef_write;
    release dut.u_port1.coef_addr;
    release dut.u_port1.coef_wdata;
    release dut.u_port2.coef_write;
    release dut.u_port2.coef_addr;
    release dut.u_port2.coef_wdata;
    release dut.u_port3.coef_write;
    release dut.u_port3.coef_addr;
    release dut.u_port3.coef_wdata;
  endtask

  // COEFFICIENT MACRO PINS
  // Bit 0 is u_coef_even and bit 1 u_coef_odd. A macro that is enabled with both strobes
  // high is written in a cycle that reads it.
  logic [1:0] macro_men [4];
  logic [1:0] macro_wen [4];
  logic [1:0] macro_ren [4];
  logic [1:0] macro_bist [4];
  int         read_writes [4][2];
  string      macro_name [2] = '{"u_coef_even", "u_coef_odd"};

  assign macro_men[0] = {dut.u_port0.u_coef_odd.u_mem.A_MEN, dut.u_port0.u_coef_even.u_mem.A_MEN};
  assign macro_wen[0] = {dut.u_port0.u_coef_odd.u_mem.A_WEN, dut.u_port0.u_coef_even.u_mem.A_WEN};
  assign macro_ren[0] = {dut.u_port0.u_coef_odd.u_mem.A_REN, dut.u_port0.u_coef_even.u_mem.A_REN};
  assign macro_bist[0] = {dut.u_port0.u_coef_odd.u_mem.A_BIST_EN, dut.u_port0.u_coef_even.u_mem.A_BIST_EN};
  assign macro_men[1] = {dut.u_port1.u_coef_odd.u_mem.A_MEN, dut.u_port1.u_coef_even.u_mem.A_MEN};
  assign macro_wen[1] = {dut.u_port1.u_coef_odd.u_mem.A_WEN, dut.u_port1.u_coef_even.u_mem.A_WEN};
  assign macro_ren[1] = {dut.u_port1.u_coef_odd.u_mem.A_REN, dut.u_port1.u_coef_even.u_mem.A_REN};
  assign macro_bist[1] = {dut.u_port1.u_coef_odd.u_mem.A_BIST_EN, dut.u_port1.u_coef_even.u_mem.A_BIST_EN};
  assign macro_men[2] = {dut.u_port2.u_coef_odd.u_mem.A_MEN, dut.u_port2.u_coef_even.u_mem.A_MEN};
  assign macro_wen[2] = {dut.u_port2.u_coef_odd.u_mem.A_WEN, dut.u_port2.u_coef_even.u_mem.A_WEN};
  assign macro_ren[2] = {dut.u_port2.u_coef_odd.u_mem.A_REN, dut.u_port2.u_coef_even.u_mem.A_REN};
  assign macro_bist[2] = {dut.u_port2.u_coef_odd.u_mem.A_BIST_EN, dut.u_port2.u_coef_even.u_mem.A_BIST_EN};
  assign macro_men[3] = {dut.u_port3.u_coef_odd.u_mem.A_MEN, dut.u_port3.u_coef_even.u_mem.A_MEN};
  assign macro_wen[3] = {dut.u_port3.u_coef_odd.u_mem.A_WEN, dut.u_port3.u_coef_even.u_mem.A_WEN};
  assign macro_ren[3] = {dut.u_port3.u_coef_odd.u_mem.A_REN, dut.u_port3.u_coef_even.u_mem.A_REN};
  assign macro_bist[3] = {dut.u_port3.u_coef_odd.u_mem.A_BIST_EN, dut.u_port3.u_coef_even.u_mem.A_BIST_EN};

  always @(posedge core_clk)
    for (int i = 0; i < 4; i++)
      for (int m = 0; m < 2; m++)
        if (macro_bist[i][m] === 1'b0 && macro_men[i][m] === 1'b1 && macro_wen[i][m] === 1'b1 &&
            macro_ren[i][m] === 1'b1) begin
          read_writes[i][m]++;
          if (read_writes[i][m] <= 2)
            fail($sformatf("port %0d: %s written in a cycle that reads it, at cycle %0d", i, macro_name[m], cycle));
        end

  // TRAFFIC
  task automatic traffic();
    int target [4];
    for (int i = 0; i < 4; i++)
      target[i] = valid_frames[i] + VALID_FRAMES;
    source_due = cycle + 4;
    source_on = 1;
    write_expect(ADDR_PORT_ENABLE, 32'hF);
    for (int i = 0; i < 4; i++)
      while (valid_frames[i] < target[i] && errors == 0)
        @(posedge core_clk);
    for (int i = 0; i < 4; i++)
      $display("traffic, port %0d: %0d frames, %0d of a valid window, %0d loads against filter reads", i, frames[i],
               valid_frames[i], loads[i]);
  endtask

  task automatic stop_ports();
    logic [31:0] status;
    logic [1:0]  resp;
    write_expect(ADDR_PORT_ENABLE, 32'h0);
    do
      axi_read(ADDR_PORT_STATUS, status, resp);
    while (status[3:0] !== 4'hF);
    while (up_valid)
      @(posedge core_clk);
    source_on = 0;
  endtask

  // COEFFICIENTS
  task automatic load_flat();
    write_expect(ADDR_COEF_CTRL, 32'h0F);
    for (int word = 0; word < 1024; word++)
      write_expect(ADDR_COEF_WINDOW + 16'(4 * word), FLAT_WORD);
  endtask

  // Every word of every port must still be the flat word that was loaded over AXI.
  task automatic read_back();
    logic [31:0] data;
    logic [1:0]  resp;
    int          wrong;
    for (int i = 0; i < 4; i++) begin
      write_expect(ADDR_COEF_CTRL, 32'h0F | (i << 4));
      wrong = 0;
      for (int word = 0; word < 1024; word++) begin
        axi_read(ADDR_COEF_WINDOW + 16'(4 * word), data, resp);
        if (resp !== RESP_OKAY || data !== FLAT_WORD) begin
          wrong++;
          if (wrong <= 2)
            fail($sformatf("port %0d coefficient word %0d reads 0x%08h with response %0d, expected 0x%08h", i, word,
                           data, resp, FLAT_WORD));
        end
      end
      $display("read back, port %0d: %0d of 1024 coefficient words changed", i, wrong);
    end
  endtask

  // WATCHDOG
  real limit_us;

  initial begin
    limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired at %0.1f us", limit_us));
    finish_run();
  end

  // SEQUENCE
  initial begin
    core_rst_n = 0;
    axi_rst_n = 0;
    for (int i = 0; i < 4; i++) begin
      stream_rst_n[i] = 0;
      port_ready[i] = 1;
      frames[i] = 0;
      valid_frames[i] = 0;
      loads[i] = 0;
      load_strobe[i] = 0;
      load_address[i] = 10'(i * 256);
      read_writes[i] = '{0, 0};
    end
    idle_test_and_axi_pins();
    errors = 0;
    guard_on = 0;
    source_on = 0;
    source_frames = 0;
    source_due = 0;

    // RESET AND CONFIGURATION
    release_core_and_axi_resets();
    wait_cycles(8);
    for (int i = 0; i < 4; i++) begin
      write_expect(port_reg(i, OFFSET_RATE_INC), 32'($rtoi(192000.0 * STREAM_PERIOD[i] * 1.0e-9 * 4294967296.0 + 0.5)));
      write_expect(port_reg(i, OFFSET_N_VALUE), N_VALUE[i]);
      write_expect(port_reg(i, OFFSET_LATENCY), LATENCY);
      for (int j = 0; j < 8; j++)
        write_expect(channel_reg(i, j), {12'd0, 4'(SELECT[i][j]), GAIN[i][j]});
    end
    load_flat();
    release_stream_resets();
    wait_cycles(20);

    // TRAFFIC WITH LOADS AT THE PARTITION PINS
    force_loads();
    guard_on = 1;
    traffic();
    guard_on = 0;
    @(negedge core_clk);
    release_loads();
    stop_ports();
    for (int i = 0; i < 4; i++)
      if (loads[i] < MIN_LOADS)
        fail($sformatf("port %0d: %0d loads against filter reads, expected at least %0d", i, loads[i], MIN_LOADS));

    // COEFFICIENTS AFTER THE LOADS
    read_back();

    finish_run();
  end

endmodule
