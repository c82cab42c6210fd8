// Testbench of memory BIST runs started from the pin after long idle periods, and of the ports after them.
module asrc_bist_idle_tb;

  import asrc_model_pkg::*;

  localparam real CORE_PERIOD   = 8.680;
  localparam int  SOURCE_PERIOD = 600;       // core cycles between upstream frames
  localparam int  IDLE_CYCLES   = 8000;      // no transfer, no frame, every port disabled
  localparam int  VALID_FRAMES  = 6;         // frames of a valid window that each port must deliver
  localparam int  PIN_HIGH      = 4;         // cycles of a short pin pulse

  // Every prototype coefficient is 512, so the 64 interpolated taps of 2,048 add up to 2^17
  // and a valid window passes a constant source unchanged. Only phase 31 loses 8 f of the
  // sum at fraction f, which moves no sample within +-31 by half an LSB.
  localparam logic [31:0] FLAT_WORD = 32'h0200_0200;
  localparam int          SOURCE [2][8] = '{'{3, -7, 11, -13, 17, -19, 23, -29},
                                            '{-31, 29, -23, 19, -17, 13, -11, 7}};

  // PORT SETTINGS
  localparam real STREAM_PERIOD [4] = '{13.333, 20.000, 33.670, 53.872};   // ns
  localparam int  N_VALUE [4]       = '{6144, 6272, 6400, 5120};
  localparam int  LATENCY           = 3000;
  localparam int  SELECT [4][8]     = '{'{0, 1, 2, 3, 4, 5, 6, 7},
                                        '{7, 6, 5, 4, 3, 2, 9, 15},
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

  task automatic read_expect(logic [15:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY || (data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h with response %0d, expected 0x%08h under 0x%08h", what, addr, data,
                     resp, expected, mask));
  endtask

  // UPSTREAM SOURCE
  // A constant frame every SOURCE_PERIOD cycles, held until it is taken. The time stamps run on
  // through the pauses, so that every restart needs the ratio tracker's cleared valid count.
  bit      source_on;
  int      source_set;
  int      source_frames;
  longint  source_due;

  function automatic logic [191:0] source_bus(int set);
    logic [191:0] bus;
    for (int ch = 0; ch < 8; ch++)
      bus[24*ch +: 24] = 24'(SOURCE[set][ch]);
    return bus;
  endfunction

  always @(posedge core_clk)
    if (up_valid && up_ready === 1'b1) begin
      source_frames++;
      source_due = cycle + SOURCE_PERIOD;
    end

  always @(negedge core_clk) begin
    up_valid = source_on && cycle >= source_due;
    up_sample = source_bus(source_set);
    up_mask = 8'hFF;
    up_timestamp = 32'h0010_0000 + 32'(source_frames * SOURCE_PERIOD);
  end

  task automatic start_source(int set);
    source_set = set;
    source_due = cycle + 4;
    source_on = 1;
  endtask

  task automatic stop_source();
    while (up_valid)
      @(posedge core_clk);
    source_on = 0;
  endtask

  // PORT SINKS
  // A frame is either of an invalid window, all zero, or the source passed through the
  // port's select and gain.
  int frames [4];
  int valid_frames [4];
  int invalid_frames [4];
  bit quiet;                    // every port disabled and idle

  function automatic void expected_frame(int i, output logic [191:0] sample, output logic [7:0] mask);
    for (int j = 0; j < 8; j++) begin
      if (SELECT[i][j] < 8) begin
        sample[24*j +: 24] = 24'(sat24((longint'(SOURCE[source_set][SELECT[i][j]]) *
                                        longint'(signed'(GAIN[i][j])) + 64'sd8192) >>> 14));
        mask[j] = 1'b1;
      end else begin
        sample[24*j +: 24] = '0;
        mask[j] = 1'b0;
      end
    end
  endfunction

  function automatic void frame_seen(int i);
    logic [191:0] sample;
    logic [7:0]   mask;
    frames[i]++;
    if (quiet)
      fail($sformatf("port %0d: frame while every port is disabled and idle", i));
    if (port_n[i] !== 20'(N_VALUE[i]))
      fail($sformatf("port %0d: frame carries N %0d, expected %0d", i, port_n[i], N_VALUE[i]));
    if (port_sample[i] === '0 && port_mask[i] === '0) begin
      invalid_frames[i]++;
      return;
    end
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

  task automatic traffic(int set, string phase);
    int target [4];
    start_source(set);
    for (int i = 0; i < 4; i++)
      target[i] = valid_frames[i] + VALID_FRAMES;
    quiet = 0;
    write_expect(ADDR_PORT_ENABLE, 32'hF);
    for (int i = 0; i < 4; i++)
      while (valid_frames[i] < target[i])
        @(posedge core_clk);
    for (int i = 0; i < 4; i++)
      $display("traffic %s, port %0d: %0d frames, %0d of a valid window", phase, i, frames[i], valid_frames[i]);
  endtask

  task automatic stop_ports();
    logic [31:0] status;
    logic [1:0]  resp;
    write_expect(ADDR_PORT_ENABLE, 32'h0);
    do
      axi_read(ADDR_PORT_STATUS, status, resp);
    while (status[3:0] !== 4'hF);
    stop_source();
    wait_cycles(100);
    quiet = 1;
  endtask

  // COEFFICIENTS
  // The read-back pattern differs in every word and port.
  function automatic logic [31:0] pattern_word(int i, int word);
    return {16'h8000 ^ 16'(word * 41) ^ 16'(i << 12), 16'(word) + 16'(i * 'h400) + 16'h0123};
  endfunction

  task automatic load_flat();
    write_expect(ADDR_COEF_CTRL, 32'h0F);
    for (int word = 0; word < 1024; word++)
      write_expect(ADDR_COEF_WINDOW + 16'(4 * word), FLAT_WORD);
  endtask

  task automatic load_pattern();
    for (int i = 0; i < 4; i++) begin
      write_expect(ADDR_COEF_CTRL, 32'(1 << i));
      for (int word = 0; word < 1024; word++)
        write_expect(ADDR_COEF_WINDOW + 16'(4 * word), pattern_word(i, word));
    end
  endtask

  task automatic read_back(bit cleared);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  resp;
    int          wrong;
    int          words [4] = '{0, 31, 512, 1023};
    for (int i = 0; i < 4; i++) begin
      write_expect(ADDR_COEF_CTRL, 32'h0F | (i << 4));
      wrong = 0;
      for (int k = 0; k < (cleared ? 4 : 1024); k++) begin
        int word;
        word = cleared ? words[k] : k;
        expected = cleared ? 32'h0 : pattern_word(i, word);
        axi_read(ADDR_COEF_WINDOW + 16'(4 * word), data, resp);
        if (resp !== RESP_OKAY || data !== expected) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("port %0d coefficient word %0d reads 0x%08h with response %0d after the BIST runs, expected 0x%08h",
                           i, word, data, resp, expected));
        end
      end
      if (wrong > 0)
        fail($sformatf("port %0d: %0d coefficient words read back wrong", i, wrong));
    end
  endtask

  // MEMORY BIST
  // The edges of the pin's rise and of bist_done's rise as the design samples them
  longint pin_edge;
  longint done_edge;
  logic   pin_last;
  logic   done_last;

  initial begin
    pin_edge = -1;
    done_edge = -1;
    pin_last = 0;
    done_last = 0;
  end

  always @(posedge core_clk) begin
    if (bist_start === 1'b1 && pin_last !== 1'b1)
      pin_edge = cycle;
    if (bist_done === 1'b1 && done_last !== 1'b1)
      done_edge = cycle;
    pin_last = bist_start;
    done_last = bist_done;
  end

  // A pin start after IDLE_CYCLES of idle. The pin stays high for a short pulse, or until
  // the run is over and then falls while the block is idle.
  task automatic idle_pin_start(int run, bit hold);
    longint start;
    int     length;
    wait_cycles(IDLE_CYCLES);
    @(negedge core_clk);
    bist_start = 1;
    wait_cycles(PIN_HIGH);
    start = pin_edge;
    if (bist_done !== 1'b0)
      fail($sformatf("BIST run %0d: pin start after %0d idle cycles not accepted, bist_done still high", run,
                     IDLE_CYCLES));
    if (!hold) begin
      @(negedge core_clk);
      bist_start = 0;
    end
    while (!(done_edge > start) && cycle - start < 2 * BIST_LIMIT_CYCLES)
      @(posedge core_clk);
    length = int'(done_edge - start);
    if (!(done_edge > start)) begin
      fail($sformatf("BIST run %0d: no run after the pin start, bist_done did not rise in %0d cycles", run,
                     2 * BIST_LIMIT_CYCLES));
    end else begin
      if (length != BIST_RUN_CYCLES)
        fail($sformatf("BIST run %0d: bist_done rose %0d cycles after the pin start, expected %0d", run, length,
                       BIST_RUN_CYCLES));
      $display("BIST run %0d: pin start after %0d idle cycles, bist_done %0d cycles later", run, IDLE_CYCLES,
               length);
    end
    read_expect(ADDR_BIST_STATUS, 32'hF, 32'h2, $sformatf("BIST run %0d status", run));
    read_expect(ADDR_BIST_FAIL, 32'hFFFFF, 32'h0, $sformatf("BIST run %0d fail flags", run));
    if (bist_fail !== 1'b0)
      fail($sformatf("BIST run %0d: bist_fail is %b", run, bist_fail));
    if (hold) begin
      wait_cycles(20);
      @(negedge core_clk);
      bist_start = 0;
    end
  endtask

  // WATCHDOG
  real limit_us;

  initial begin
    limit_us = 4000.0;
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
      invalid_frames[i] = 0;
    end
    idle_test_and_axi_pins();
    errors = 0;
    quiet = 0;
    source_on = 0;
    source_set = 0;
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

    // TRAFFIC BEFORE THE RUNS
    traffic(0, "before the runs");
    stop_ports();

    // PIN STARTS AFTER LONG IDLE
    // The first pin stays high through its run and falls once the block is idle again.
    idle_pin_start(1, 1);
    idle_pin_start(2, 0);

    // RETURN TO THE FUNCTIONAL PORT
    read_back(1);
    load_pattern();
    read_back(0);
    load_flat();
    traffic(1, "after the runs");
    stop_ports();

    finish_run();
  end

endmodule
