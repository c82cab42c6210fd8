// Self-checking testbench of asrc_top against the reference model.
module asrc_tb;

  import asrc_model_pkg::*;
  import asrc_fault_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic stream_clk [4];
  logic stream_rst_n [4];

  // UPSTREAM
  logic         up_valid;
  logic         up_ready;
  logic [191:0] up_sample;
  logic [7:0]   up_mask;
  logic [31:0]  up_timestamp;

  // AXI4-LITE
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  // PORT OUTPUTS
  logic         port_valid [4];
  logic         port_ready [4];
  logic [191:0] port_sample [4];
  logic [7:0]   port_mask [4];
  logic [19:0]  port_n [4];
  logic [19:0]  port_cts [4];
  logic         port_update [4];

  // TEST PINS
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        scan_en;
  logic        test_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

  asrc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .up_valid      (up_valid),
    .up_ready      (up_ready),
    .up_sample     (up_sample),
    .up_mask       (up_mask),
    .up_timestamp  (up_timestamp),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .port0_valid   (port_valid[0]),
    .port0_ready   (port_ready[0]),
    .port0_sample  (port_sample[0]),
    .port0_mask    (port_mask[0]),
    .port0_n       (port_n[0]),
    .port0_cts     (port_cts[0]),
    .port0_update  (port_update[0]),
    .stream0_clk   (stream_clk[0]),
    .stream0_rst_n (stream_rst_n[0]),
    .port1_valid   (port_valid[1]),
    .port1_ready   (port_ready[1]),
    .port1_sample  (port_sample[1]),
    .port1_mask    (port_mask[1]),
    .port1_n       (port_n[1]),
    .port1_cts     (port_cts[1]),
    .port1_update  (port_update[1]),
    .stream1_clk   (stream_clk[1]),
    .stream1_rst_n (stream_rst_n[1]),
    .port2_valid   (port_valid[2]),
    .port2_ready   (port_ready[2]),
    .port2_sample  (port_sample[2]),
    .port2_mask    (port_mask[2]),
    .port2_n       (port_n[2]),
    .port2_cts     (port_cts[2]),
    .port2_update  (port_update[2]),
    .stream2_clk   (stream_clk[2]),
    .stream2_rst_n (stream_rst_n[2]),
    .port3_valid   (port_valid[3]),
    .port3_ready   (port_ready[3]),
    .port3_sample  (port_sample[3]),
    .port3_mask    (port_mask[3]),
    .port3_n       (port_n[3]),
    .port3_cts     (port_cts[3]),
    .port3_update  (port_update[3]),
    .stream3_clk   (stream_clk[3]),
    .stream3_rst_n (stream_rst_n[3]),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // RUN CONTROL
  string  test_name;
  int     errors;
  int     printed;
  real    core_period;
  longint cyc;
  real    watchdog_us;

  // A run with this many errors stops at once.
  localparam int ERROR_LIMIT = 200;
  event          error_limit;

  function automatic void fail(string message);
    errors++;
    if (printed < 40)
      $display("MISMATCH %0t: %s", $time, message);
    printed++;
    if (errors == ERROR_LIMIT)
      -> error_limit;
  endfunction

  initial begin
    @(error_limit);
    finish_run();
  end

  function automatic void note(string message);
    $display("NOTE %0t: %s", $time, message);
  endfunction

  // The bench drives and samples the AXI bus on axi_bus_clk, and runs its stream models on
  // model_clk. Both follow the core clock while test_clocks is set, as test mode asks of the
  // design, and the axi_clk pin then stops.
  logic axi_bus_clk;
  logic model_clk [4];
  bit   test_clocks;

  initial begin
    core_period = 8.68;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 0;
    axi_clk = 0;
    axi_bus_clk = 0;
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      if (test_clocks) begin
        axi_clk = 0;
        axi_bus_clk = 1;
        model_clk = '{1, 1, 1, 1};
      end else begin
        axi_clk = ~axi_clk;
        axi_bus_clk = axi_clk;
      end
      #(core_period / 2.0);
      core_clk = 0;
      if (test_clocks) begin
        axi_bus_clk = 0;
        model_clk = '{0, 0, 0, 0};
      end
    end
  end

  initial cyc = 0;
  always @(posedge core_clk)
    cyc <= cyc + 1;

  // The run stops here if it has not finished in time.
  initial begin
    watchdog_us = 2000.0;
    #1000;
    while ($realtime < watchdog_us * 1000.0)
      #1000;
    fail($sformatf("watchdog expired at %0.1f us", watchdog_us));
    finish_run();
  end

  // STREAM CLOCKS
  // A stream reset is released on a falling edge of its clock, by the clock's own process.
  // A task that waits on a clock picked by index adds a trigger for every place that it is
  // inlined, and the simulator evaluates each of them in every delta cycle.
  int   stream_period_ps [4];
  int   stream_phase_ps [4];
  bit   stream_release [4];
  event stream_released;

  for (genvar i = 0; i < 4; i++) begin : g_stream_clock
    initial begin
      int period_ps;
      int high_ps;
      stream_clk[i] = 0;
      model_clk[i] = 0;
      #(real'(stream_phase_ps[i] + 1000 * (i + 1)) / 1000.0);
      forever begin
        while (stream_period_ps[i] == 0)
          #100;
        period_ps = stream_period_ps[i];
        high_ps = period_ps / 2;
        stream_clk[i] = 1;
        if (!test_clocks)
          model_clk[i] = 1;
        #(real'(high_ps) / 1000.0);
        stream_clk[i] = 0;
        if (!test_clocks)
          model_clk[i] = 0;
        if (stream_release[i]) begin
          stream_rst_n[i] = 1;
          stream_release[i] = 0;
          -> stream_released;
        end
        #(real'(period_ps - high_ps) / 1000.0);
      end
    end
  end

  // CONFIGURATION SHADOW
  logic [31:0] rate_inc [4];
  int          n_value [4];
  int          n_before [4];
  longint      n_edge [4];
  int          latency [4];
  int          select [4][8];
  int          gain [4][8];
  bit          enabled [4];
  bit          enabled_before [4];
  longint      enable_edge [4];
  logic [5:0]  coef_ctrl;

  asrc_history history;
  asrc_tracker tracker [4];
  asrc_filter  filter [4];
  asrc_cts     cts_model [4];

  int proto [3][2048];

  // FILTERS
  function automatic void make_filters();
    real pi;
    real x;
    real w;
    real v;
    pi = 3.14159265358979;
    for (int j = 0; j < 2048; j++) begin
      x = real'(j - 1024) / 32.0;
      w = 0.42 - 0.5 * $cos(2.0 * pi * j / 2048.0) + 0.08 * $cos(4.0 * pi * j / 2048.0);
      v = (j == 1024) ? 0.9 : $sin(pi * 0.9 * x) / (pi * x);
      proto[0][j] = clamp16(v * w * 32768.0);
      w = 0.5 - 0.5 * $cos(2.0 * pi * j / 2048.0);
      v = (j == 1024) ? 0.6 : $sin(pi * 0.6 * x) / (pi * x);
      proto[1][j] = clamp16(1.4 * v * w * 32768.0);
      proto[2][j] = int'(signed'(16'($urandom())));
    end
    proto[2][5] = -32768;
    proto[2][6] = 32767;
    proto[2][37] = -32768;
    proto[2][38] = -32768;
    proto[2][69] = 32767;
    proto[2][70] = -32768;
  endfunction

  function automatic int clamp16(real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 32767)
      return 32767;
    if (rounded < -32768)
      return -32768;
    return rounded;
  endfunction

  function automatic logic [31:0] proto_word(int id, int word);
    logic [15:0] low;
    logic [15:0] high;
    low = 16'(proto[id][coef_index(word, 0)]);
    high = 16'(proto[id][coef_index(word, 1)]);
    return {high, low};
  endfunction

  // AXI MASTER
  longint axi_write_edge;
  longint axi_read_edge;
  longint axi_bresp_edge;
  longint axi_rresp_edge;

  initial begin
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  end

  // Two driver processes make every transfer; the tasks below only queue a
  // request, which keeps each call small after Verilator inlines it. Inputs
  // change on falling edges, because the clocks inside the design pass
  // through kit cells and tick a delta after the bench's edge.
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_resp;
  event        write_start;
  event        write_end;
  logic [15:0] read_addr;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  event        read_start;
  event        read_end;
  int          read_hold;            // AXI cycles with rready low after a read is accepted

  // A response of 3 means that the AXI reset abandoned the transfer.
  initial begin
    int waited;
    forever begin
      @(write_start);
      @(negedge axi_bus_clk);
      s_axi_awaddr = write_addr;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      waited = 0;
      do begin
        @(posedge axi_bus_clk);
        waited++;
      end while (!(s_axi_awready && s_axi_wready) && axi_rst_n && waited < 3000);
      @(negedge axi_bus_clk);
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      write_resp = 2'd3;
      if (axi_rst_n && waited >= 3000)
        fail($sformatf("AXI write to 0x%04h not accepted", write_addr));
      if (axi_rst_n && waited < 3000) begin
        axi_write_edge = cyc - 1;
        s_axi_bready = 1;
        waited = 0;
        do begin
          @(posedge axi_bus_clk);
          waited++;
        end while (!s_axi_bvalid && axi_rst_n && waited < 3000);
        write_resp = s_axi_bresp;
        @(negedge axi_bus_clk);
        s_axi_bready = 0;
        if (axi_rst_n && waited >= 3000)
          fail($sformatf("AXI write to 0x%04h got no response", write_addr));
        if (axi_rst_n)
          axi_bresp_edge = cyc - 1;
        else
          write_resp = 2'd3;
      end
      -> write_end;
    end
  end

  initial begin
    int waited;
    forever begin
      @(read_start);
      @(negedge axi_bus_clk);
      s_axi_araddr = read_addr;
      s_axi_arvalid = 1;
      waited = 0;
      do begin
        @(posedge axi_bus_clk);
        waited++;
      end while (!s_axi_arready && axi_rst_n && waited < 3000);
      @(negedge axi_bus_clk);
      s_axi_arvalid = 0;
      read_resp = 2'd3;
      read_data = '0;
      if (axi_rst_n && waited >= 3000)
        fail($sformatf("AXI read of 0x%04h not accepted", read_addr));
      if (axi_rst_n && waited < 3000) begin
        axi_read_edge = cyc - 1;
        repeat (read_hold) @(negedge axi_bus_clk);
        s_axi_rready = 1;
        waited = 0;
        do begin
          @(posedge axi_bus_clk);
          waited++;
        end while (!s_axi_rvalid && axi_rst_n && waited < 3000);
        read_data = s_axi_rdata;
        read_resp = s_axi_rresp;
        @(negedge axi_bus_clk);
        s_axi_rready = 0;
        if (axi_rst_n && waited >= 3000)
          fail($sformatf("AXI read of 0x%04h got no data", read_addr));
        if (axi_rst_n)
          axi_rresp_edge = cyc - 1;
        else
          read_resp = 2'd3;
      end
      -> read_end;
    end
  end

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    write_addr = addr;
    write_data = data;
    write_strobe = strobe;
    -> write_start;
    @(write_end);
    resp = write_resp;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    read_addr = addr;
    -> read_start;
    @(read_end);
    data = read_data;
    resp = read_resp;
  endtask

  task automatic write_expect(logic [15:0] addr, logic [31:0] data, logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== expected)
      fail($sformatf("write 0x%08h to 0x%04h: response %0d, expected %0d", data, addr, resp, expected));
  endtask

  task automatic read_expect(logic [15:0] addr, logic [31:0] mask, logic [31:0] expected,
                             logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== expected_resp)
      fail($sformatf("read of 0x%04h: response %0d, expected %0d", addr, resp, expected_resp));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected,
                     mask));
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of 0x%04h: response %0d", addr, resp));
  endtask

  // AXI CHECKS
  // Readies must stay low while either the AXI or the core domain is in reset.
  int     axi_low_run;
  int     axi_high_run;

  always @(posedge axi_bus_clk) begin
    if (!axi_rst_n) begin
      axi_low_run <= axi_low_run + 1;
      axi_high_run <= 0;
    end else begin
      axi_high_run <= axi_high_run + 1;
      if (axi_high_run > 4)
        axi_low_run <= 0;
    end
    if (s_axi_awready !== s_axi_wready && core_rst_n && axi_rst_n && axi_high_run > 4)
      fail("awready and wready were not raised together");
    if (axi_domain_in_reset()) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI handshake signal high during the AXI reset");
    end
    if (core_domain_in_reset()) begin
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))
        fail("AXI transfer accepted during the core reset");
    end
  end

  // One transfer at a time
  bit read_open;
  bit write_open;

  always @(posedge axi_bus_clk) begin
    if (!axi_rst_n) begin
      read_open = 0;
      write_open = 0;
    end else begin
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready && (read_open || write_open))
        fail("write accepted while another transfer was waiting for its response");
      if (s_axi_arvalid && s_axi_arready && (read_open || write_open))
        fail("read accepted while another transfer was waiting for its response");
      if (s_axi_rvalid && s_axi_rready)
        read_open = 0;
      if (s_axi_bvalid && s_axi_bready)
        write_open = 0;
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
        write_open = 1;
      if (s_axi_arvalid && s_axi_arready)
        read_open = 1;
    end
  end

  // BIST EVENTS
  // Core edges of the last BIST_CTRL write handshake, of a rising edge of bist_start and of
  // the rise of bist_done, as the design samples them.
  longint bist_write_edge;
  longint bist_pin_edge;
  longint bist_done_edge;
  logic   bist_start_last;
  logic   bist_done_last;

  always @(posedge axi_bus_clk)
    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready &&
        s_axi_awaddr[15:2] == ADDR_BIST_CTRL[15:2])
      bist_write_edge = cyc;

  always @(posedge core_clk) begin
    if (bist_start && !bist_start_last)
      bist_pin_edge = cyc;
    if (bist_done === 1'b1 && bist_done_last !== 1'b1)
      bist_done_edge = cyc;
    bist_start_last = bist_start;
    bist_done_last = bist_done;
  end

  // In test mode the pin drives the domain's resets, so the state after one low edge is reset.
  function automatic bit axi_domain_in_reset();
    if (test_mode)
      return axi_low_run >= 1 && axi_high_run == 0;
    if (!axi_rst_n)
      return axi_low_run >= 2;
    return axi_low_run >= 2 && axi_high_run <= 1;
  endfunction

  // CORE RESET TRACKING
  longint core_low_start;
  longint core_last_low;
  longint exit_cycle;                  // core edges before the last fall of test_mode

  initial begin
    core_low_start = -100;
    core_last_low = -100;
    exit_cycle = -100;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_last_low != cyc - 1)
        core_low_start = cyc;
      core_last_low = cyc;
    end
  end

  // AXI CLOCK BEHIND ITS TEST-MODE MUX
  // A fall of test_mode while axi_clk is high and core_clk low gives the domain a short
  // rising edge, which is counted like any other.
  logic axi_domain_clock;
  int   axi_domain_edges;

  assign axi_domain_clock = test_mode ? core_clk : axi_clk;

  initial axi_domain_edges = 0;
  always @(posedge axi_domain_clock)
    axi_domain_edges++;

  // Outputs are judged only once the core reset has acted.
  bit reset_applied;

  initial reset_applied = 0;
  always @(posedge core_clk)
    if (core_domain_in_reset())
      reset_applied = 1;

  // Edges at which the synchronized core reset is certainly applied. In test mode the pin
  // drives the resets, so the state after each edge that samples it low is reset. The first
  // 2 edges after test_mode falls are in reset too, whatever the pin.
  function automatic bit core_domain_in_reset();
    if (test_mode)
      return (cyc - core_last_low <= 1) && (cyc - core_low_start >= 1);
    if (cyc - exit_cycle >= 0 && cyc - exit_cycle < 2)
      return 1;
    return (cyc - core_last_low <= 2) && (cyc - core_low_start >= 2);
  endfunction

  // UPSTREAM SOURCE
  bit          source_on;
  int          source_period;
  longint      source_start;
  logic [31:0] source_stamp0;
  int          source_jitter;
  longint      source_hold;
  int          source_next;
  int          source_skip_from;
  int          source_skip_to;
  int          source_shift_from;
  logic [31:0] source_shift;
  logic [7:0]  source_mask;
  int          source_delay;
  bit          source_delay_set;
  bit          presenting;
  logic        next_valid;
  logic [191:0] next_sample;
  logic [7:0]  next_mask;
  logic [31:0] next_stamp;
  int          accepted_frames;
  longint      last_accept_edge;
  int          ready_low_edges;
  int          burst_run;
  int          burst_longest;

  function automatic logic [191:0] frame_bus(int k, logic [7:0] mask);
    logic [191:0] bus;
    real          pi;
    int           value [8];
    pi = 3.14159265358979;
    value[0] = int'($floor(4194304.0 * $sin(2.0 * pi * k / 37.3)));
    value[1] = int'($floor(7549747.0 * $sin(2.0 * pi * k / 11.1 + 0.4)));
    value[2] = int'($floor(2097152.0 * $sin(2.0 * pi * k / 101.7))) + int'($urandom_range(0, 4095)) - 2048;
    value[3] = int'($floor(5033164.0 * $sin(2.0 * pi * k / 2.31)));
    value[4] = int'($urandom_range(0, 4194303)) - 2097152;
    value[5] = ((k * 77003) % 16777216) - 8388608;
    value[6] = int'($urandom_range(0, 16777215)) - 8388608;
    value[7] = ((k / 9) % 2 == 0) ? 8388607 : -8388608;
    for (int ch = 0; ch < 8; ch++) begin
      if (!mask[ch])
        value[ch] = int'($urandom_range(0, 16777215)) - 8388608;
      bus[24*ch +: 24] = 24'(value[ch]);
    end
    return bus;
  endfunction

  function automatic logic [31:0] frame_stamp(int k);
    logic [31:0] stamp;
    stamp = source_stamp0 + 32'(k * source_period);
    if (k >= source_shift_from)
      stamp = stamp + source_shift;
    return stamp;
  endfunction

  always @(posedge core_clk) begin
    if (up_valid && up_ready) begin
      if (core_domain_in_reset())
        fail("upstream frame accepted during the core reset");
      history.add(up_sample, up_mask, up_timestamp, cyc);
      accepted_frames++;
      if (last_accept_edge == cyc - 1)
        burst_run++;
      else
        burst_run = 1;
      if (burst_run > burst_longest)
        burst_longest = burst_run;
      last_accept_edge = cyc;
      presenting = 0;
      source_next++;
      source_delay_set = 0;
    end
    if (!up_ready)
      ready_low_edges++;
    if (!presenting && source_on) begin
      while (source_next >= source_skip_from && source_next < source_skip_to) begin
        source_next++;
        source_delay_set = 0;
      end
      if (!source_delay_set) begin
        source_delay = ($urandom_range(0, 3) == 0 || source_next == source_skip_to ||
                        source_next == source_shift_from) ?
                       0 : int'($urandom_range(0, source_jitter));
        source_delay_set = 1;
      end
      if (cyc + 1 >= source_start + longint'(source_next) * source_period + source_delay &&
          cyc + 1 >= source_hold) begin
        next_valid = 1;
        next_sample = frame_bus(source_next, source_mask);
        next_mask = source_mask;
        next_stamp = frame_stamp(source_next);
        presenting = 1;
      end else begin
        next_valid = 0;
      end
    end else if (!presenting) begin
      next_valid = 0;
    end
  end

  always @(negedge core_clk) begin
    up_valid = next_valid;
    up_sample = next_sample;
    up_mask = next_mask;
    up_timestamp = next_stamp;
  end

  // SAMPLE INSTANTS
  // The bench runs each port's phase accumulator and records every carry. Its
  // first addition is taken on the third stream edge after the release, and
  // the matched time stamps decide between start edges 1 to 6, because the
  // depth of the reset synchronizers is not part of the interface.
  typedef struct {
    int     edge_q;
    longint core_edge;
    int     number;
  } instant_t;

  instant_t    pending [4][$];
  bit          model_hold [4];       // accumulator held at 0 with the stream pin high
  int          stream_q [4];
  logic [31:0] stream_acc [4];
  bit          toggle [4];
  int          instant_count [4];
  longint      after_edge [4][1024];
  int          after_q [4][1024];
  longint      last_instant_edge [4];
  longint      instant_gap [4];

  // In test mode a stream edge falls on a core edge, and the core domain first samples it
  // on the next one.
  for (genvar i = 0; i < 4; i++) begin : g_stream_model
    always @(posedge model_clk[i] or negedge stream_rst_n[i]) begin
      logic [32:0] sum;
      instant_t    instant;
      longint      edge_index;
      if (!stream_rst_n[i] || model_hold[i]) begin
        stream_q[i] = 0;
        stream_acc[i] = 0;
        toggle[i] = 0;
      end else begin
        edge_index = test_clocks ? cyc + 1 : cyc;
        stream_q[i]++;
        after_edge[i][stream_q[i] % 1024] = edge_index;
        after_q[i][stream_q[i] % 1024] = stream_q[i];
        if (stream_q[i] >= 3) begin
          sum = {1'b0, stream_acc[i]} + {1'b0, rate_inc[i]};
          stream_acc[i] = sum[31:0];
          if (sum[32]) begin
            toggle[i] = ~toggle[i];
            instant.edge_q = stream_q[i];
            instant.core_edge = edge_index;
            instant.number = instant_count[i];
            instant_count[i]++;
            if (last_instant_edge[i] > 0)
              instant_gap[i] = edge_index - last_instant_edge[i];
            last_instant_edge[i] = edge_index;
            pending[i].push_back(instant);
          end
        end
      end
    end
  end

  // Core edge that follows stream edge q, or -1 if it is not recorded.
  function automatic longint edge_after(int i, int q);
    if (q < 1 || after_q[i][q % 1024] != q)
      return -1;
    return after_edge[i][q % 1024];
  endfunction

  // SCOREBOARD STATE
  // Loop bounds held in variables, so that Verilator does not unroll them at
  // every inlined call.
  int     hypotheses;
  int     offsets;
  int     port_count;

  int     ready_mode [4];        // 0 always ready, 1 random, 2 stalled
  int     ready_permille [4];
  int     frames_seen [4];
  int     valid_frames [4];
  int     zero_frames [4];
  int     missed [4];
  int     dropped [4];
  int     first_valid_frame [4];
  int     offset_hist [4][7][48];
  int     latency_max [4][7];
  int     locked_h [4];
  int     locked_k [4];
  int     unique_matches [4];
  bit     accepted_since_clear [4];
  logic [39:0] accepted_pair [4];
  bit     before_since_clear [4];
  logic [39:0] before_pair [4];
  longint accept_edge [4];
  int     frames_accepted [4];
  int     last_number [4];
  int     cts_seen [4][$];
  int     first_cts [4];
  int     first_cts_frame [4];
  int     frames_since_clear [4];
  int     n_only_updates [4];        // updates owed to a change of N alone
  longint blank_from [4];
  longint blank_to [4];
  event   frame_event;

  function automatic void fill_clear(int i);
    cts_model[i].clear();
    accepted_since_clear[i] = 0;
    before_since_clear[i] = 0;
    frames_since_clear[i] = 0;
    first_cts[i] = 0;
    first_cts_frame[i] = 0;
  endfunction

  function automatic void reset_port_stats(int i);
    for (int h = 0; h <= hypotheses; h++) begin
      latency_max[i][h] = 0;
      for (int k = 0; k < offsets; k++)
        offset_hist[i][h][k] = 0;
    end
    locked_h[i] = 0;
    unique_matches[i] = 0;
  endfunction

  // Instant used (1), unused (0) or too close to an enable change to tell (2)
  function automatic int instant_use(int i, longint edge_index);
    if (edge_index >= blank_from[i] && edge_index <= blank_to[i])
      return 0;
    if (edge_index > enable_edge[i] + 40)
      return enabled[i];
    if (edge_index < enable_edge[i] - 4)
      return enabled_before[i];
    return 2;
  endfunction

  function automatic int n_at(int i, longint edge_index);
    if (edge_index > n_edge[i] + 40)
      return n_value[i];
    if (edge_index < n_edge[i] - 4)
      return n_before[i];
    return -1;
  endfunction

  // Instants that made no frame
  function automatic void no_frame(int i, instant_t instant);
    int used;
    int n;
    used = instant_use(i, instant.core_edge);
    if (used != 1)
      return;
    n = n_at(i, instant.core_edge);
    cts_model[i].instant(32'(instant.edge_q), n < 0 ? n_value[i] : n);
    if (ready_mode[i] == 0) begin
      missed[i]++;
      if (missed[i] <= 3)
        note($sformatf("port %0d: instant at edge %0d made no frame", i, instant.core_edge));
    end else begin
      dropped[i]++;
    end
  endfunction

  // Ages out instants whose frame can no longer come.
  function automatic void age_instants(int i);
    while (pending[i].size() > 0 && pending[i][0].core_edge < cyc - 480)
      no_frame(i, pending[i].pop_front());
  endfunction

  // A frame formed near an N change may carry either value.
  function automatic bit n_allowed(int i, longint edge_index, int n);
    if (n == n_value[i])
      return edge_index > n_edge[i] - 4 || n_value[i] == n_before[i];
    if (n == n_before[i])
      return edge_index < n_edge[i] + 40;
    return 0;
  endfunction

  // FRAME MATCHING
  function automatic logic [7:0] out_mask(int i, logic [7:0] newest_mask);
    logic [7:0] mask;
    for (int j = 0; j < 8; j++)
      mask[j] = select[i][j] < 8 ? newest_mask[select[i][j]] : 1'b0;
    return mask;
  endfunction

  // Whether the output equals the model's frame at this position.
  function automatic bit frame_matches(int i, position_t position, logic [191:0] sample, logic [7:0] mask,
                                       longint t);
    int c [64];
    int y [8];
    bit have [8];
    int newest_hi;
    int newest_lo;
    bit mask_ok;
    if (!position.valid)
      return sample == '0 && mask == '0;
    filter[i].taps(position.phase, position.fraction, c);
    for (int s = 0; s < 8; s++)
      have[s] = 0;
    for (int j = 0; j < 8; j++) begin
      int s;
      int z;
      s = select[i][j];
      if (s >= 8) begin
        if (sample[24*j +: 24] != '0)
          return 0;
        continue;
      end
      if (!have[s]) begin
        y[s] = filter[i].channel(history, position.base, c, s);
        have[s] = 1;
      end
      z = mix(y[s], gain[i][j]);
      if (sample[24*j +: 24] != 24'(z))
        return 0;
    end
    newest_hi = history.newest_by(t + 40);
    newest_lo = history.newest_by(t - 300);
    if (newest_lo < 0)
      newest_lo = 0;
    mask_ok = 0;
    for (int w = newest_lo; w <= newest_hi; w++)
      if (mask == out_mask(i, history.mask[w % 256]))
        mask_ok = 1;
    return mask_ok;
  endfunction

  function automatic bit try_time(int i, longint t, logic [191:0] sample, logic [7:0] mask,
                                  output bit valid_match);
    int newest_hi;
    int newest_lo;
    position_t position;
    valid_match = 0;
    newest_hi = history.newest_by(t + 2);
    newest_lo = history.newest_by(t - 220);
    if (newest_lo < newest_hi - 3)
      newest_lo = newest_hi - 3;
    if (newest_hi < 0)
      return sample == '0 && mask == '0;
    for (int w = newest_hi; w >= newest_lo && w >= 0; w--) begin
      position = tracker[i].locate(history, w, 32'(t), 32'(latency[i]));
      if (frame_matches(i, position, sample, mask, t)) begin
        valid_match = position.valid;
        return 1;
      end
    end
    return 0;
  endfunction

  // Candidate time stamps, locked offset first
  function automatic bit match_instant(int i, instant_t instant, logic [191:0] sample, logic [7:0] mask,
                                       output longint matched_t, output bit valid_match, output int match_count);
    longint c_h [7];
    longint tried [$];
    longint first_t;
    bit     first_valid;
    for (int h = 1; h <= hypotheses; h++)
      c_h[h] = edge_after(i, instant.edge_q + h - 3);
    match_count = 0;
    matched_t = 0;
    if (locked_h[i] > 0 && c_h[locked_h[i]] >= 0) begin
      matched_t = c_h[locked_h[i]] + locked_k[i];
      if (try_time(i, matched_t, sample, mask, valid_match) && valid_match) begin
        match_count = 1;
        return 1;
      end
    end
    first_t = 0;
    first_valid = 0;
    for (int h = 1; h <= hypotheses; h++) begin
      if (c_h[h] < 0)
        continue;
      for (int d = 0; d <= 8; d++) begin
        longint t;
        bit     seen;
        t = c_h[h] + d;
        seen = 0;
        foreach (tried[k])
          if (tried[k] == t)
            seen = 1;
        if (seen)
          continue;
        tried.push_back(t);
        if (try_time(i, t, sample, mask, valid_match)) begin
          if (match_count == 0 || (valid_match && !first_valid)) begin
            first_t = t;
            first_valid = valid_match;
          end
          match_count++;
        end
      end
    end
    matched_t = first_t;
    valid_match = first_valid;
    return match_count > 0;
  endfunction

  // Prints the model's nearest candidates for a frame that matched none.
  function automatic void explain(int i, instant_t instant, logic [191:0] sample, logic [7:0] mask);
    longint    c3;
    int        newest;
    position_t position;
    int        c [64];
    c3 = edge_after(i, instant.edge_q);
    $display("  output: %06h %06h %06h %06h mask %02h", sample[23:0], sample[47:24], sample[71:48], sample[95:72],
             mask);
    for (longint t = c3 - 2; t <= c3 + 8; t++) begin
      newest = history.newest_by(t + 2);
      position = tracker[i].locate(history, newest, 32'(t), 32'(latency[i]));
      if (position.valid) begin
        filter[i].taps(position.phase, position.fraction, c);
        $display("  t %0d newest %0d base %0d phase %0d fraction %0d: %06h %06h", t - c3, newest, position.base,
                 position.phase, position.fraction,
                 24'(mix(filter[i].channel(history, position.base, c, select[i][0]), gain[i][0])),
                 24'(mix(filter[i].channel(history, position.base, c, select[i][1]), gain[i][1])));
      end else begin
        $display("  t %0d newest %0d invalid (underrun %0b)", t - c3, newest, position.underrun);
      end
    end
  endfunction

  function automatic void frame_seen(int i, longint v, logic [191:0] sample, logic [7:0] mask,
                                     logic [19:0] n, logic [19:0] cts, logic update);
    instant_t    instant;
    int          count;
    int          chosen;
    int          use_state;
    int          n_instant;
    bit          expected_update;
    bit          alternative_update;
    logic [39:0] pair;
    longint      c_h [7];
    bit          valid_match;
    longint      matched_t;
    int          match_count;

    frames_seen[i]++;
    -> frame_event;

    // newest matching instant
    count = 0;
    while (count < pending[i].size() && pending[i][count].core_edge <= v - 2)
      count++;
    if (count == 0) begin
      fail($sformatf("port %0d: frame at edge %0d has no sample instant", i, v));
      return;
    end
    chosen = -1;
    for (int k = count - 1; k >= 0 && chosen < 0; k--)
      if (match_instant(i, pending[i][k], sample, mask, matched_t, valid_match, match_count))
        chosen = k;
    if (chosen < 0) begin
      fail($sformatf("port %0d: frame at edge %0d (instant at edge %0d) matches no time stamp: ch0 %06h mask %02h",
                     i, v, pending[i][count - 1].core_edge, sample[23:0], mask));
      if (printed < 6)
        explain(i, pending[i][count - 1], sample, mask);
      chosen = count - 1;
      valid_match = 0;
      match_count = 0;
    end
    for (int k = 0; k < chosen; k++)
      no_frame(i, pending[i].pop_front());
    instant = pending[i].pop_front();

    // answered only after the port's next request
    if (chosen < count - 1 && ready_mode[i] == 0)
      missed[i]++;

    use_state = instant_use(i, instant.core_edge);
    if (use_state == 0)
      fail($sformatf("port %0d: frame at edge %0d for an instant at edge %0d that must not be used", i, v,
                     instant.core_edge));
    if (instant.number <= last_number[i] && last_number[i] >= 0)
      fail($sformatf("port %0d: frames out of order", i));
    last_number[i] = instant.number;

    // N AND CTS
    n_instant = n_at(i, instant.core_edge);
    if (n_instant < 0)
      n_instant = n_value[i];
    cts_model[i].instant(32'(instant.edge_q), n_instant);
    frames_since_clear[i]++;
    pair = {20'(n), 20'(cts_model[i].cts)};
    expected_update = cts_model[i].fill == 256 && (!accepted_since_clear[i] || accepted_pair[i] != pair);
    if (expected_update && accepted_since_clear[i] && accepted_pair[i][19:0] == pair[19:0])
      n_only_updates[i]++;
    alternative_update = expected_update;
    if (accept_edge[i] == v - 1)
      alternative_update = cts_model[i].fill == 256 && (!before_since_clear[i] || before_pair[i] != pair);
    if (!n_allowed(i, v, int'(n)))
      fail($sformatf("port %0d: frame at edge %0d carries N %0d, expected %0d", i, v, n, n_value[i]));
    if (int'(cts) != cts_model[i].cts)
      fail($sformatf("port %0d: frame %0d after the fill clear carries CTS %0d, expected %0d (fill %0d)", i,
                     frames_since_clear[i], cts, cts_model[i].cts, cts_model[i].fill));
    if (update !== expected_update && update !== alternative_update)
      fail($sformatf("port %0d: frame %0d after the fill clear has update %0b, expected %0b (fill %0d)", i,
                     frames_since_clear[i], update, expected_update, cts_model[i].fill));
    if (cts != 0 && first_cts[i] == 0) begin
      first_cts[i] = int'(cts);
      first_cts_frame[i] = frames_since_clear[i];
    end
    if (frames_since_clear[i] > 256)
      cts_seen[i].push_back(int'(cts));

    // OFFSET, UNDERRUN AND LATENCY
    for (int h = 1; h <= hypotheses; h++)
      c_h[h] = edge_after(i, instant.edge_q + h - 3);
    if (valid_match) begin
      valid_frames[i]++;
      if (first_valid_frame[i] < 0)
        first_valid_frame[i] = frames_seen[i];
      if (match_count == 1) begin
        for (int h = 1; h <= hypotheses; h++)
          if (c_h[h] >= 0 && matched_t - c_h[h] >= 0 && matched_t - c_h[h] < offsets)
            offset_hist[i][h][matched_t - c_h[h]]++;
        unique_matches[i]++;
        if (locked_h[i] == 0 && unique_matches[i] >= 6)
          lock_offset(i);
      end
    end else if (chosen >= 0) begin
      longint    t;
      int        newest;
      position_t position;
      zero_frames[i]++;
      // An underrun clears the valid count after the newest frame.
      t = locked_h[i] > 0 && c_h[locked_h[i]] >= 0 ? c_h[locked_h[i]] + locked_k[i] : instant.core_edge + 3;
      newest = history.newest_by(t - 3);
      if (newest >= 0) begin
        position = tracker[i].locate(history, newest, 32'(t), 32'(latency[i]));
        if (position.underrun)
          tracker[i].clear_after(history, newest);
      end
    end
    for (int h = 1; h <= hypotheses; h++)
      if (c_h[h] >= 0 && v - c_h[h] > latency_max[i][h])
        latency_max[i][h] = int'(v - c_h[h]);
  endfunction

  function automatic void lock_offset(int i);
    int share;
    int spread;
    offset_summary(i, locked_h[i], locked_k[i], share, spread);
  endfunction

  // Offset and latency under the hypothesis whose offsets are most constant.
  function automatic void offset_summary(int i, output int best_h, output int best_k, output int share,
                                         output int spread);
    int best;
    int total;
    best = 0;
    best_h = 3;
    best_k = 0;
    for (int h = 1; h <= hypotheses; h++)
      for (int k = 0; k < offsets; k++)
        if (offset_hist[i][h][k] > best || (offset_hist[i][h][k] == best && best > 0 && k < best_k)) begin
          best = offset_hist[i][h][k];
          best_h = h;
          best_k = k;
        end
    total = 0;
    spread = 0;
    for (int k = 0; k < offsets; k++) begin
      total += offset_hist[i][best_h][k];
      if (offset_hist[i][best_h][k] > 0 && (k < best_k - 1 || k > best_k + 1))
        spread++;
    end
    share = total > 0 ? best * 100 / total : 100;
  endfunction

  // PORT MONITORS
  // New frames are checked in a process of their own, in the same time step. A block that
  // calls frame_seen gets the locals of all that Verilator inlines into it and clears them on
  // every entry, which is too slow for a block that runs on every cycle.
  typedef struct {
    int           port;
    longint       edge_index;
    logic [191:0] sample;
    logic [7:0]   mask;
    logic [19:0]  n;
    logic [19:0]  cts;
    logic         update;
    logic         accepted;
  } arrival_t;

  arrival_t frames_arrived [$];
  event     frame_arrival;

  function automatic void frame_accepted(int i, longint edge_index, logic [39:0] pair);
    before_since_clear[i] = accepted_since_clear[i];
    before_pair[i] = accepted_pair[i];
    accepted_since_clear[i] = 1;
    accepted_pair[i] = pair;
    accept_edge[i] = edge_index;
    frames_accepted[i]++;
  endfunction

  initial begin
    arrival_t frame;
    forever begin
      @(frame_arrival);
      while (frames_arrived.size() > 0) begin
        frame = frames_arrived.pop_front();
        frame_seen(frame.port, frame.edge_index, frame.sample, frame.mask, frame.n, frame.cts, frame.update);
        if (frame.accepted)
          frame_accepted(frame.port, frame.edge_index, {frame.n, frame.cts});
        age_instants(frame.port);
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_port_monitor
    logic         valid_q;
    logic         ready_q;
    logic [191:0] sample_q;
    logic [7:0]   mask_q;
    logic [19:0]  n_q;
    logic [19:0]  cts_q;
    logic         update_q;

    initial begin
      valid_q = 0;
      ready_q = 0;
    end

    always @(posedge core_clk) begin
      if (!reset_applied) begin
        valid_q <= 0;
        ready_q <= 0;
      end else if (core_domain_in_reset()) begin
        if (port_valid[i] !== 1'b0)
          fail($sformatf("port %0d: valid is %b during the core reset", i, port_valid[i]));
        valid_q <= 0;
        ready_q <= 0;
      end else begin
        if ($isunknown(port_valid[i]) || (port_valid[i] && $isunknown(port_update[i])))
          fail($sformatf("port %0d: valid or update is unknown", i));
        if (valid_q && !ready_q && core_rst_n) begin
          if (!port_valid[i] || port_sample[i] != sample_q || port_mask[i] != mask_q || port_n[i] != n_q ||
              port_cts[i] != cts_q || port_update[i] != update_q)
            fail($sformatf("port %0d: waiting frame changed before it was accepted", i));
        end
        if (port_valid[i] === 1'b1 && (!valid_q || ready_q)) begin
          frames_arrived.push_back('{i, cyc, port_sample[i], port_mask[i], port_n[i], port_cts[i], port_update[i],
                                     port_ready[i]});
          -> frame_arrival;
        end else begin
          if (port_valid[i] === 1'b1 && port_ready[i])
            frame_accepted(i, cyc, {port_n[i], port_cts[i]});
          age_instants(i);
        end
        valid_q <= port_valid[i];
        ready_q <= port_ready[i];
        sample_q <= port_sample[i];
        mask_q <= port_mask[i];
        n_q <= port_n[i];
        cts_q <= port_cts[i];
        update_q <= port_update[i];
      end
    end

    always @(negedge core_clk) begin
      case (ready_mode[i])
        0: port_ready[i] = 1;
        1: port_ready[i] = $urandom_range(0, 999) < ready_permille[i];
        default: port_ready[i] = 0;
      endcase
    end
  end

  // UP_READY DURING A CORE RESET
  // Low from the synchronized assertion until the release has been seen for 2 cycles.
  always @(posedge core_clk) begin
    if (test_mode ? core_domain_in_reset() :
                    (cyc - core_last_low <= 3) && (cyc - core_low_start >= 2) && core_low_start >= 0)
      if (up_ready !== 1'b0)
        fail("up_ready is high during the core reset or within 2 cycles of its release");
  end

  // UNKNOWN CONTROL OUTPUTS
  // Checked from 20 core cycles after both resets are first released, and through every
  // later reset. Only a four-state simulator can see an unknown here.
  int released_cycles;

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(up_ready))
      names = {names, " up_ready"};
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready}))
      names = {names, " AXI readies"};
    if ($isunknown({s_axi_bvalid, s_axi_bresp}))
      names = {names, " write response"};
    if ($isunknown({s_axi_rvalid, s_axi_rresp}))
      names = {names, " read response"};
    for (int i = 0; i < 4; i++) begin
      if ($isunknown({port_valid[i], port_update[i]}))
        names = {names, $sformatf(" port%0d_valid/update", i)};
      if ($isunknown({port_n[i], port_cts[i]}))
        names = {names, $sformatf(" port%0d_n/cts", i)};
    end
    if ($isunknown({bist_done, bist_fail}))
      names = {names, " bist_done/fail"};
    return names;
  endfunction

  always @(posedge core_clk) begin
    string names;
    if (released_cycles < 20) begin
      if (core_rst_n === 1'b1 && axi_rst_n === 1'b1)
        released_cycles++;
      else
        released_cycles = 0;
    end else begin
      names = unknown_outputs();
      if (names != "")
        fail({"unknown control output:", names});
    end
  end

  // Handshakes are also judged from the time each reset has acted.
  bit axi_reset_applied;

  initial axi_reset_applied = 0;
  always @(posedge axi_bus_clk) begin
    if (axi_domain_in_reset())
      axi_reset_applied = 1;
    if (axi_reset_applied && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("an AXI handshake output is unknown");
  end

  always @(posedge core_clk)
    if (reset_applied && $isunknown({up_ready, bist_done, bist_fail}))
      fail("up_ready, bist_done or bist_fail is unknown");

  // BENCH STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_frames(int i, int count);
    int target;
    target = frames_seen[i] + count;
    while (frames_seen[i] < target)
      @(frame_event);
  endtask

  task automatic wait_valid_frames(int i, int count);
    int target;
    target = valid_frames[i] + count;
    while (valid_frames[i] < target)
      @(frame_event);
  endtask

  task automatic wait_valid_all(int count);
    int target [4];
    for (int i = 0; i < 4; i++)
      target[i] = valid_frames[i] + count;
    for (int i = 0; i < 4; i++)
      while (valid_frames[i] < target[i])
        @(frame_event);
  endtask

  task automatic wait_fill(int i, int count);
    while (frames_since_clear[i] < count)
      @(frame_event);
  endtask

  // Waits until every listed port has stayed this long clear of its last instant.
  task automatic wait_quiet(logic [3:0] ports, int after, int ahead);
    bit ok;
    do begin
      @(posedge core_clk);
      ok = 1;
      for (int i = 0; i < 4; i++)
        if (ports[i]) begin
          if (cyc - last_instant_edge[i] < after)
            ok = 0;
          if (instant_gap[i] > 0 && last_instant_edge[i] + instant_gap[i] - cyc < ahead)
            ok = 0;
        end
    end while (!ok);
  endtask

  // Waits for the port's next sample instant, then some cycles more.
  task automatic wait_instant(int i, int delay);
    int count;
    count = instant_count[i];
    while (instant_count[i] == count)
      @(posedge core_clk);
    wait_cycles(delay);
  endtask

  // Rate increment for a sample rate at a nominal stream clock frequency.
  function automatic logic [31:0] increment(real rate_hz, real stream_hz);
    return 32'($rtoi(rate_hz / stream_hz * 4294967296.0 + 0.5));
  endfunction

  function automatic void set_stream(int i, int period_ps, logic [31:0] increment_value);
    stream_period_ps[i] = period_ps;
    rate_inc[i] = increment_value;
  endfunction

  task automatic program_port(int i);
    write_expect(port_reg(i, OFFSET_RATE_INC), rate_inc[i], RESP_OKAY);
    write_expect(port_reg(i, OFFSET_N_VALUE), n_value[i], RESP_OKAY);
    write_expect(port_reg(i, OFFSET_LATENCY), latency[i], RESP_OKAY);
    for (int j = 0; j < 8; j++)
      write_expect(channel_reg(i, j), {12'd0, 4'(select[i][j]), 16'(gain[i][j])}, RESP_OKAY);
    n_before[i] = n_value[i];
  endtask

  task automatic set_n(int i, int n);
    n_before[i] = n_value[i];
    write_expect(port_reg(i, OFFSET_N_VALUE), n, RESP_OKAY);
    n_value[i] = n;
    n_edge[i] = axi_write_edge;
  endtask

  task automatic set_enable(logic [3:0] bits, logic [1:0] expected);
    logic [1:0] resp;
    axi_write(ADDR_PORT_ENABLE, {28'd0, bits}, 4'hF, resp);
    if (resp !== expected)
      fail($sformatf("PORT_ENABLE write 0x%0h: response %0d, expected %0d", bits, resp, expected));
    if (resp !== RESP_OKAY)
      return;
    for (int i = 0; i < 4; i++)
      if (bits[i] != enabled[i]) begin
        enabled_before[i] = enabled[i];
        enabled[i] = bits[i];
        enable_edge[i] = axi_write_edge;
        if (bits[i]) begin
          while (pending[i].size() > 0)
            no_frame(i, pending[i].pop_front());
          fill_clear(i);
        end
      end
  endtask

  task automatic set_coef_ctrl(logic [5:0] value);
    write_expect(ADDR_COEF_CTRL, {26'd0, value}, RESP_OKAY);
    coef_ctrl = value;
  endtask

  // Loads a prototype into the ports selected in COEF_CTRL, back to back.
  task automatic load_filter(int id);
    logic [1:0] resp;
    for (int word = 0; word < 1024; word++) begin
      axi_write(ADDR_COEF_WINDOW + 16'(4 * word), proto_word(id, word), 4'hF, resp);
      if (resp !== RESP_OKAY) begin
        fail($sformatf("coefficient write %0d: response %0d", word, resp));
        break;
      end
      for (int i = 0; i < 4; i++)
        if (coef_ctrl[i])
          filter[i].write_word(word, proto_word(id, word));
    end
  endtask

  task automatic readback(int i);
    logic [31:0] data;
    logic [1:0]  resp;
    int          wrong;
    set_coef_ctrl({2'(i), coef_ctrl[3:0]});
    wrong = 0;
    for (int word = 0; word < 1024; word++) begin
      axi_read(ADDR_COEF_WINDOW + 16'(4 * word), data, resp);
      if (resp !== RESP_OKAY || data !== filter[i].read_word(word)) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("port %0d coefficient word %0d: 0x%08h response %0d, expected 0x%08h", i, word, data,
                         resp, filter[i].read_word(word)));
      end
    end
    if (wrong > 0)
      fail($sformatf("port %0d: %0d of 1024 coefficient words read back wrong", i, wrong));
  endtask

  task automatic wait_idle(logic [3:0] ports);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_reg(ADDR_PORT_STATUS, status);
      polls++;
    end while ((status[3:0] & ports) != ports && polls < 200);
    if (polls >= 200)
      fail($sformatf("ports 0x%0h never reported idle", ports));
  endtask

  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic release_stream(int i);
    if (stream_period_ps[i] > 0) begin
      stream_release[i] = 1;
      while (stream_release[i])
        @(stream_released);
    end else begin
      #7;
      stream_rst_n[i] = 1;
    end
  endtask

  // Defaults that each run may change before bring_up.
  function automatic void defaults();
    source_period = 600;
    source_jitter = 6;
    source_stamp0 = 32'h7FFF_F000;
    source_skip_from = 1 << 30;
    source_skip_to = 1 << 30;
    source_shift_from = 1 << 30;
    source_shift = 0;
    source_mask = 8'hFF;
    for (int i = 0; i < 4; i++) begin
      n_value[i] = N_RESET;
      n_before[i] = N_RESET;
      n_edge[i] = -1000;
      latency[i] = 3000;
      for (int j = 0; j < 8; j++) begin
        select[i][j] = j;
        gain[i][j] = 16'h4000;
      end
    end
    // CHANNEL SETTINGS
    select[1] = '{7, 6, 5, 4, 3, 2, 9, 15};                                                  // two muted
    gain[1] = '{16'h2000, 16'h4000, 16'h6000, 16'h7FFF, 16'hC000, 16'h0001, 16'h4000, 16'h4000};
    select[2] = '{5, 5, 5, 5, 0, 1, 2, 3};                                                   // one source
    gain[2] = '{16'h4000, 16'h8000, 16'h7FFF, 16'hFFFF, 16'h3000, 16'h5000, 16'hA000, 16'h0000};
    gain[3] = '{16'h7FFF, 16'h8000, 16'hE000, 16'h4000, 16'h7000, 16'hC000, 16'h1234, 16'h4000};  // saturating
    set_stream(0, 13333, increment(192000.0, 75.0e6));
    set_stream(1, 53872, increment(192000.0, 18.5625e6));
    set_stream(2, 20000, increment(192000.0, 50.0e6));
    set_stream(3, 33670, increment(192000.0, 29.7e6));
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 8; j++)
        gain[i][j] = int'(signed'(16'(gain[i][j])));
  endfunction

  // Common start of every run
  task automatic bring_up(logic [3:0] enable_bits, bit load);
    wait_cycles(6);
    @(negedge core_clk);
    axi_rst_n = 1;
    core_rst_n = 1;
    wait_cycles(8);
    source_start = cyc + 40;
    source_next = 0;
    source_on = 1;
    for (int i = 0; i < 4; i++)
      program_port(i);
    set_coef_ctrl(6'h0F);
    if (load)
      load_filter(0);
    for (int i = 0; i < 4; i++)
      release_stream(i);
    wait_cycles(20);
    set_enable(enable_bits, RESP_OKAY);
  endtask

  // End of a run
  function automatic void finish_run();
    int best_h;
    int best_k;
    int share;
    int spread;
    for (int i = 0; i < port_count; i++) begin
      if (frames_seen[i] == 0)
        continue;
      offset_summary(i, best_h, best_k, share, spread);
      $write("port %0d: %0d frames (%0d valid, %0d zero), %0d missed, %0d dropped, ", i, frames_seen[i],
             valid_frames[i], zero_frames[i], missed[i], dropped[i]);
      $display("time stamp offset %0d cycles at accumulator start %0d (%0d%%), latency %0d cycles", best_k,
               best_h, share, latency_max[i][best_h]);
      if (valid_frames[i] > 10 && (share < 95 || spread > 0))
        fail($sformatf("port %0d: time stamp offset is not constant (%0d%% at the mode, %0d outliers)", i,
                       share, spread));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "testbench found %0d errors", errors);
    end
  endfunction

  function automatic int worst_latency(logic [3:0] ports);
    int worst;
    int best_h;
    int best_k;
    int share;
    int spread;
    worst = 0;
    for (int i = 0; i < port_count; i++)
      if (ports[i] && frames_seen[i] > 0) begin
        offset_summary(i, best_h, best_k, share, spread);
        if (latency_max[i][best_h] > worst)
          worst = latency_max[i][best_h];
      end
    return worst;
  endfunction

  task automatic check_latency(logic [3:0] ports);
    int worst;
    worst = worst_latency(ports);
    if (worst > LATENCY_LIMIT_CYCLES)
      fail($sformatf("request-to-output latency %0d cycles exceeds %0d", worst, LATENCY_LIMIT_CYCLES));
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] expected);
    read_expect(ADDR_PORT_STATUS, mask, expected, RESP_OKAY);
  endtask

  // INITIAL STATE
  initial begin
    core_rst_n = 0;
    axi_rst_n = 0;
    up_valid = 0;
    next_valid = 0;
    next_sample = '0;
    next_mask = '0;
    next_stamp = '0;
    up_sample = '0;
    up_mask = '0;
    up_timestamp = '0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;
    test_clocks = 0;
    bist_start = 0;
    bist_start_last = 0;
    bist_done_last = 0;
    bist_write_edge = -1;
    bist_pin_edge = -1;
    bist_done_edge = -1;
    errors = 0;
    printed = 0;
    hypotheses = 6;
    offsets = 48;
    port_count = 4;
    source_on = 0;
    source_hold = 0;
    presenting = 0;
    source_delay_set = 0;
    accepted_frames = 0;
    last_accept_edge = -10;
    ready_low_edges = 0;
    burst_run = 0;
    burst_longest = 0;
    axi_low_run = 0;
    axi_high_run = 0;
    read_hold = 0;
    released_cycles = 0;
    coef_ctrl = 6'h0F;
    plan_faults(20'd0, 0);
    history = new();
    for (int i = 0; i < 4; i++) begin
      stream_rst_n[i] = 0;
      stream_release[i] = 0;
      model_hold[i] = 0;
      stream_period_ps[i] = 0;
      stream_phase_ps[i] = 317 * i;
      rate_inc[i] = 0;
      stream_q[i] = 0;
      stream_acc[i] = 0;
      toggle[i] = 0;
      instant_count[i] = 0;
      last_instant_edge[i] = 0;
      instant_gap[i] = 0;
      for (int k = 0; k < 1024; k++)
        after_q[i][k] = -1;
      tracker[i] = new();
      filter[i] = new();
      cts_model[i] = new();
      ready_mode[i] = 0;
      ready_permille[i] = 1000;
      port_ready[i] = 1;
      frames_seen[i] = 0;
      valid_frames[i] = 0;
      zero_frames[i] = 0;
      missed[i] = 0;
      dropped[i] = 0;
      first_valid_frame[i] = -1;
      n_only_updates[i] = 0;
      accept_edge[i] = -10;
      frames_accepted[i] = 0;
      last_number[i] = -1;
      blank_from[i] = -1000;
      blank_to[i] = -1000;
      enabled[i] = 0;
      enabled_before[i] = 0;
      enable_edge[i] = -1000;
      accepted_pair[i] = '0;
      before_pair[i] = '0;
      reset_port_stats(i);
      fill_clear(i);
    end
  end

  // TEST SELECTION
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    make_filters();
    defaults();
    $display("test %s", test_name);
    case (test_name)
      "workload":         test_workload();
      "bist":             test_bist();
      "reset_core":       test_reset_core();
      "reset_axi":        test_reset_axi();
      "reset_stream":     test_reset_stream();
      "rates":            test_rates();
      "coef":             test_coef();
      "backpressure":     test_backpressure();
      "burst":            test_burst();
      "axi_errors":       test_axi_errors();
      "startup_underrun": test_startup_underrun();
      "tester":           test_tester();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WORKLOAD
  task automatic test_workload();
    int total;
    watchdog_us = 2000.0;

    // Source time stamps wrap at frame 100, well after the first valid frames, so that
    // every high bit of the stamp changes while the outputs are checked.
    source_stamp0 = 32'(-100 * source_period);
    bring_up(4'hF, 1);
    wait_valid_all(1);
    wait_valid_all(120);
    expect_status(32'hFF0, 32'h000);
    check_latency(4'hF);
    total = 0;
    for (int i = 0; i < 4; i++)
      total += missed[i];
    $display("FIGURE latency_cycles %0d", worst_latency(4'hF));
    $display("FIGURE missed_frames %0d", total);
    $display("FIGURE cycles %0d", cyc);
  endtask

  // MEMORY BIST
  // Waits for bist_done and checks the length of the run from the edge given.
  task automatic wait_bist_done(longint start_edge, int expected, string start, output int cycles);
    while (!bist_done && cyc - start_edge < 2 * BIST_LIMIT_CYCLES)
      @(posedge core_clk);
    @(negedge core_clk);
    cycles = int'(bist_done_edge - start_edge);
    if (!bist_done)
      fail("bist_done never rose");
    else if (cycles != expected)
      fail($sformatf("bist_done rose %0d cycles after the %s, expected %0d", cycles, start, expected));
  endtask

  task automatic bist_expect_result(logic [19:0] expected_flags);
    read_expect(ADDR_BIST_FAIL, 32'hFFFFF, {12'd0, expected_flags}, RESP_OKAY);
    read_expect(ADDR_BIST_STATUS, 32'h7, {29'd0, expected_flags != 0, 2'b10}, RESP_OKAY);
    if (bist_fail !== (expected_flags != 0))
      fail($sformatf("bist_fail is %b, expected %b", bist_fail, expected_flags != 0));
    if (bist_done !== 1'b1)
      fail("bist_done is not high after the run");
  endtask

  function automatic void bist_clears();
    history.clear();
    for (int i = 0; i < 4; i++) begin
      tracker[i].reset();
      filter[i] = new();
      fill_clear(i);
    end
  endfunction

  // March C- ends on w0 and r0, so a few words of both coefficient memories of every port
  // must read back as 0.
  task automatic readback_after_bist();
    int words [4] = '{0, 33, 990, 1023};
    for (int i = 0; i < 4; i++) begin
      set_coef_ctrl({2'(i), coef_ctrl[3:0]});
      foreach (words[k])
        read_expect(ADDR_COEF_WINDOW + 16'(4 * words[k]), 32'hFFFFFFFF, filter[i].read_word(words[k]),
                    RESP_OKAY);
    end
  endtask

  task automatic bist_run_checks(logic [19:0] expected_flags, output int axi_cycles);
    logic [1:0] resp;
    longint     start_edge;
    int         pin_cycles;
    int         ready_before;
    int         accepted;
    axi_write(ADDR_BIST_CTRL, 32'h1, 4'hF, resp);
    start_edge = bist_write_edge;
    if (resp !== RESP_OKAY)
      fail($sformatf("BIST start with idle ports: response %0d", resp));
    read_expect(ADDR_BIST_STATUS, 32'h9, 32'h1, RESP_OKAY);
    read_expect(ADDR_BIST_CTRL, 32'hFFFFFFFF, 32'h0, RESP_OKAY);
    if (bist_done)
      fail("bist_done still high after an accepted start");

    // requests that meet a run
    set_enable(4'h1, RESP_SLVERR);
    set_enable(4'h0, RESP_OKAY);
    write_expect(ADDR_COEF_WINDOW, 32'h1234_5678, RESP_SLVERR);
    read_expect(ADDR_COEF_WINDOW, 32'hFFFFFFFF, 32'h0, RESP_SLVERR);
    ready_before = ready_low_edges;
    wait_bist_done(start_edge, BIST_AXI_DELAY + BIST_RUN_CYCLES, "BIST_CTRL write", axi_cycles);
    if (ready_low_edges - ready_before < axi_cycles - 200)
      fail("up_ready was high during the BIST run");
    bist_clears();
    $display("BIST over AXI: %0d cycles from the accepted start to bist_done", axi_cycles);
    bist_expect_result(expected_flags);

    // pin start with the last frame of an upstream burst
    source_hold = cyc + 5 * source_period;
    wait_cycles(5 * source_period);
    accepted = accepted_frames;
    do
      @(negedge core_clk);
    while (accepted_frames < accepted + 3);
    bist_start = 1;
    wait_cycles(4);
    if (bist_done)
      fail("bist_done did not fall at the pin start");
    if (last_accept_edge != bist_pin_edge)
      fail("no upstream frame was accepted at the edge of the pin start");
    @(negedge core_clk);
    bist_start = 0;
    wait_bist_done(bist_pin_edge, BIST_RUN_CYCLES, "pin start", pin_cycles);
    bist_clears();
    $display("BIST from the pin: %0d cycles", pin_cycles);
    bist_expect_result(expected_flags);
  endtask

  task automatic test_bist();
    int         expected_bit;
    int         cycles;
    logic [1:0] resp;
    watchdog_us = 2500.0;
    expected_bit = -1;
    void'($value$plusargs("expect_fail=%d", expected_bit));

    // fault model run, BIST alone
    if (expected_bit >= 0) begin
      bring_up(4'h0, 0);
      wait_idle(4'hF);
      bist_run_checks(20'(1) << expected_bit, cycles);
      $display("FIGURE bist_cycles %0d", cycles);
      return;
    end

    set_stream(0, 13333, 32'h0100_0000);
    bring_up(4'hF, 1);
    wait_frames(0, 8);

    // refused while ports run
    axi_write(ADDR_BIST_CTRL, 32'h1, 4'hF, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("BIST start during traffic: response %0d, expected SLVERR", resp));
    read_expect(ADDR_BIST_STATUS, 32'hF, 32'h0, RESP_OKAY);
    @(negedge core_clk);
    bist_start = 1;
    wait_cycles(4);
    @(negedge core_clk);
    bist_start = 0;
    wait_cycles(4);
    read_expect(ADDR_BIST_STATUS, 32'hF, 32'h8, RESP_OKAY);
    if (bist_done)
      fail("bist_done rose after a refused pin start");
    wait_frames(0, 4);

    // run with idle ports
    set_enable(4'h0, RESP_OKAY);
    wait_idle(4'hF);
    wait_cycles(400);
    bist_run_checks(20'd0, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    readback_after_bist();

    // reload and resume
    set_coef_ctrl(6'h0F);
    load_filter(0);
    set_enable(4'hF, RESP_OKAY);
    wait_valid_all(4);
    wait_fill(0, 262);
    if (first_cts_frame[0] != 257)
      fail($sformatf("port 0: first CTS after BIST on frame %0d, expected 257", first_cts_frame[0]));
    $display("port 0: first CTS after BIST is %0d on frame %0d", first_cts[0], first_cts_frame[0]);
    check_latency(4'hF);
  endtask

  // MEMORY FAULTS
  // Round 0 corrupts the last word after its last write, which only the final read of the
  // march sees, so the flags must be taken after the last compare.
  function automatic void plan_faults(logic [19:0] macros, int round);
    for (int flag = 0; flag < 20; flag++) begin
      int words;
      int width;
      words = (flag % 5 == 2 || flag % 5 == 3) ? 512 : 256;
      width = (flag % 5 < 2) ? 48 : 32;
      memory_fault[flag].armed = macros[flag];
      if (round == 0) begin
        memory_fault[flag].address = words - 1;
        memory_fault[flag].write = 5;
      end else begin
        memory_fault[flag].address = (97 * flag + 181 * round + 13) % words;
        memory_fault[flag].write = 1 + (flag + round) % 5;
      end
      memory_fault[flag].bit_index = (7 * flag + 11 * round) % width;
      corrupted[flag] = 0;
    end
  endfunction

  // Most words are read back long before the end of the march, but the result must still read
  // as cleared until the run is over.
  task automatic bist_fault_round(logic [19:0] macros, int round, bit pin);
    logic [1:0] resp;
    longint     start_edge;
    int         cycles;
    plan_faults(macros, round);
    if (pin) begin
      @(negedge core_clk);
      bist_start = 1;
      wait_cycles(4);
      @(negedge core_clk);
      bist_start = 0;
      start_edge = bist_pin_edge;
    end else begin
      axi_write(ADDR_BIST_CTRL, 32'h1, 4'hF, resp);
      if (resp !== RESP_OKAY)
        fail($sformatf("BIST start with idle ports: response %0d", resp));
      start_edge = bist_write_edge + BIST_AXI_DELAY;
    end
    if (bist_done)
      fail("bist_done still high after an accepted start");
    while (cyc < start_edge + 4400)
      @(posedge core_clk);
    read_expect(ADDR_BIST_FAIL, 32'hFFFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_BIST_STATUS, 32'h7, 32'h1, RESP_OKAY);
    if (bist_fail !== 1'b0)
      fail("bist_fail high during the run");
    if (pin)
      wait_bist_done(bist_pin_edge, BIST_RUN_CYCLES, "pin start", cycles);
    else
      wait_bist_done(bist_write_edge, BIST_AXI_DELAY + BIST_RUN_CYCLES, "BIST_CTRL write", cycles);
    bist_clears();
    for (int flag = 0; flag < 20; flag++)
      if (corrupted[flag] != int'(macros[flag]))
        fail($sformatf("BIST_FAIL bit %0d: its memory was corrupted %0d times in the run, expected %0d", flag,
                       corrupted[flag], macros[flag]));
    bist_expect_result(macros);
  endtask

  // The sets of rounds 2k and 2k + 1 are the flags with bit k of their number set and clear,
  // so every flag is seen set and clear, and no two flags are set in the same rounds.
  task automatic memory_fault_rounds();
    logic [19:0] macros;
    for (int round = 0; round < 10; round++) begin
      for (int flag = 0; flag < 20; flag++)
        macros[flag] = ((flag >> (round / 2)) & 1) != (round % 2);
      bist_fault_round(macros, round, round % 2);
      $display("memory faults round %0d: BIST_FAIL 0x%05h", round, macros);
    end
    plan_faults(20'd0, 0);
  endtask

  // TESTER
  // Test-mode resets change 3 ns after a core edge, as the tester drives them, so that a
  // stream domain on the falling core edge would start half a cycle early and be seen.
  task automatic tester_edge();
    @(posedge core_clk);
    #3.0;
  endtask

  // Time stamp offset and accumulator start of each port since its statistics were reset
  task automatic port_timing(string mode, output int start [4], output int offset [4]);
    int share;
    int spread;
    for (int i = 0; i < 4; i++) begin
      offset_summary(i, start[i], offset[i], share, spread);
      $display("port %0d in %s: time stamp offset %0d cycles at accumulator start %0d (%0d%%)", i, mode,
               offset[i], start[i], share);
      if (share < 95 || spread > 0)
        fail($sformatf("port %0d: time stamp offset in %s is not constant (%0d%% at the mode)", i, mode,
                       share));
      reset_port_stats(i);
    end
  endtask

  // Test mode with scan_en low, then the return to functional mode, BIST runs with faults and
  // two exits from test mode after a scan shift. In the first test mode the axi_clk and stream
  // clock pins stop, so the AXI and stream domains can only run on the core clock. They keep
  // running through the scan shifts, so that their muxes can make a short edge at the exit.
  task automatic test_tester();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      release_edge;
    int          functional_period [4];
    logic [31:0] functional_inc [4];
    real         test_rates [4] = '{192000.0, 176400.0, 144000.0, 96000.0};
    int          test_start [4];
    int          test_offset [4];
    int          start [4];
    int          offset [4];
    int          held [4];
    watchdog_us = 3000.0;
    for (int i = 0; i < 4; i++) begin
      functional_period[i] = stream_period_ps[i];
      functional_inc[i] = rate_inc[i];
      set_stream(i, 0, increment(test_rates[i], 1.0e9 / core_period));
    end
    test_mode = 1;
    test_clocks = 1;

    // core and AXI resets passed straight to the domains
    wait_cycles(6);
    tester_edge();
    core_rst_n = 1;
    axi_rst_n = 1;
    @(posedge core_clk);
    @(negedge core_clk);
    if (up_ready !== 1'b1)
      fail("test mode: up_ready not high after the first core edge that samples core_rst_n high");
    read_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, RESP_OKAY);

    // An AXI reset withdraws a waiting read response at the first edge that samples it.
    write_expect(port_reg(0, OFFSET_N_VALUE), 32'd5000, RESP_OKAY);
    read_hold = 12;
    fork
      axi_read(ADDR_ID, data, resp);
      begin
        while (s_axi_rvalid !== 1'b1)
          @(posedge core_clk);
        tester_edge();
        axi_rst_n = 0;
        @(posedge core_clk);
        @(negedge core_clk);
        if (s_axi_rvalid !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0)
          fail("test mode: AXI outputs not in reset after the first core edge that samples axi_rst_n low");
        wait_cycles(20);
        tester_edge();
        axi_rst_n = 1;
      end
    join
    read_hold = 0;
    read_expect(port_reg(0, OFFSET_N_VALUE), 32'hFFFFF, N_RESET, RESP_OKAY);

    // ports on the core clock
    source_start = cyc + 40;
    source_next = 0;
    source_on = 1;
    for (int i = 0; i < 4; i++)
      program_port(i);
    set_coef_ctrl(6'h0F);
    load_filter(0);
    tester_edge();
    for (int i = 0; i < 4; i++)
      stream_rst_n[i] = 1;
    wait_cycles(20);
    set_enable(4'hF, RESP_OKAY);
    wait_valid_all(12);
    check_latency(4'hF);
    port_timing("test mode", test_start, test_offset);

    // A core reset clears the waiting frames at the first edge that samples it.
    for (int i = 0; i < 4; i++)
      held[i] = frames_seen[i] + 1;
    ready_mode = '{2, 2, 2, 2};
    for (int i = 0; i < 4; i++)
      while (frames_seen[i] < held[i])
        @(frame_event);
    wait_cycles(2);
    tester_edge();
    core_rst_n = 0;
    axi_rst_n = 0;
    for (int i = 0; i < 4; i++)
      stream_rst_n[i] = 0;
    for (int i = 0; i < 4; i++) begin
      pending[i].delete();
      blank_from[i] = cyc - 2;
      blank_to[i] = cyc + 100000;
    end
    @(posedge core_clk);
    @(negedge core_clk);
    for (int i = 0; i < 4; i++)
      if (port_valid[i] !== 1'b0)
        fail($sformatf("test mode: port %0d valid after the first core edge that samples core_rst_n low", i));
    if (up_ready !== 1'b0)
      fail("test mode: up_ready high after the first core edge that samples core_rst_n low");

    // RETURN TO FUNCTIONAL MODE
    // Every reset is held low for 2 cycles with scan_en low before test mode ends, and the
    // synchronizers then hold each domain in reset.
    wait_cycles(2);
    @(negedge core_clk);
    test_mode = 0;
    test_clocks = 0;
    ready_mode = '{0, 0, 0, 0};
    for (int i = 0; i < 4; i++) begin
      set_stream(i, functional_period[i], functional_inc[i]);
      enabled_before[i] = enabled[i];
      enabled[i] = 0;
      enable_edge[i] = cyc;
      n_value[i] = N_RESET;
      n_before[i] = N_RESET;
    end
    coef_ctrl = 6'h0F;
    repeat (20) begin
      @(negedge core_clk);
      if (up_ready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0)
        fail("a domain left reset when test mode ended");
    end

    // As after power-up, with the coefficients kept in the memories
    @(negedge core_clk);
    axi_rst_n = 1;
    core_rst_n = 1;
    release_edge = cyc;
    history.clear();
    for (int i = 0; i < 4; i++) begin
      blank_to[i] = release_edge + 12;
      tracker[i].reset();
      fill_clear(i);
    end
    wait_cycles(8);
    for (int i = 0; i < 4; i++)
      program_port(i);
    for (int i = 0; i < 4; i++)
      release_stream(i);
    wait_cycles(20);
    set_enable(4'hF, RESP_OKAY);
    wait_valid_all(12);
    check_latency(4'hF);
    port_timing("functional mode", start, offset);

    // Test mode takes the reset synchronizer's two stream edges out of the release and
    // leaves the toggle synchronizer as it is.
    for (int i = 0; i < 4; i++)
      if (test_start[i] != start[i] - 2 || test_offset[i] != offset[i])
        fail($sformatf("port %0d: accumulator start %0d and offset %0d in test mode, expected %0d and %0d", i,
                       test_start[i], test_offset[i], start[i] - 2, offset[i]));

    // MEMORY FAULTS
    set_enable(4'h0, RESP_OKAY);
    wait_idle(4'hF);
    memory_fault_rounds();

    // TEST-MODE EXIT AFTER SCAN
    set_enable(4'hF, RESP_OKAY);
    scan_exit(1);
    scan_exit(0);
  endtask

  // A scan shift through the scan pins on the core clock, then test_mode falls with every
  // reset pin high, and each domain must be held in reset for 2 to EXIT_EDGES_MAX edges of its
  // clock and come up as after power-up. The chains are stitched in the layout, so in RTL the
  // synchronizer stages take their ones from the reset pins held high through the shift, and
  // their zeros from the pins held low at the end of test mode and raised just before
  // test_mode falls, with no clock edge between.
  localparam int  EXIT_EDGES_MAX = 3;
  localparam int  SHIFT_CYCLES = 1500;      // longest chain 1,492 flops
  localparam real SHIFT_PERIOD_NS = 40.0;

  task automatic scan_exit(bit stale_one);
    real    functional_period;
    longint axi_base;
    int     core_held;
    int     axi_held;
    bit     short_stream;
    logic [31:0] reset_value;
    logic [31:0] defined;
    bit          writable;

    // STALE STATE
    // Port 3 holds a frame, the others run, and the source stops.
    ready_mode[3] = 2;
    wait_frames(3, 1);
    source_on = 0;
    while (presenting)
      @(posedge core_clk);
    wait_cycles(4);
    if (port_valid[3] !== 1'b1)
      fail("port 3: no frame waiting before test mode");

    // SHIFT
    // Outputs are not judged until the exit's reset has acted.
    reset_applied = 0;
    functional_period = core_period;
    @(negedge core_clk);
    test_mode = 1;
    scan_en = 1;
    core_period = SHIFT_PERIOD_NS;
    repeat (SHIFT_CYCLES) begin
      scan_in = stale_one ? '1 : '0;
      @(negedge core_clk);
    end
    scan_en = 0;
    scan_in = '0;
    core_period = functional_period;
    wait_cycles(2);
    if (!stale_one) begin
      tester_edge();
      core_rst_n = 0;
      axi_rst_n = 0;
      for (int i = 0; i < 4; i++)
        stream_rst_n[i] = 0;
      wait_cycles(3);
    end

    // EXIT
    // With stale ones, test_mode falls in the high phase of core_clk just after axi_clk rose.
    // No mux makes an edge then, and core_live is high before the AXI domain's second edge,
    // which keeps the core domain out of the AXI count. With stale zeros it falls in the low
    // phase while axi_clk and port 0's stream clock are high, so that both muxes make a short
    // edge.
    do begin
      if (stale_one)
        @(posedge core_clk);
      else
        @(negedge core_clk);
      #0.5;
    end while (stale_one ? !axi_clk : !(axi_clk && stream_clk[0]));
    core_rst_n = 1;
    axi_rst_n = 1;
    for (int i = 0; i < 4; i++)
      stream_rst_n[i] = 1;
    #0.1;
    short_stream = stream_clk[0] === 1'b1 && core_clk === 1'b0;
    if (axi_clk !== 1'b1 || core_clk !== stale_one || short_stream == stale_one)
      fail($sformatf("test_mode fell with axi_clk %b, stream0_clk %b and core_clk %b", axi_clk, stream_clk[0],
                     core_clk));
    test_mode = 0;
    exit_cycle = cyc;
    axi_base = axi_domain_edges;
    for (int i = 0; i < 4; i++) begin
      pending[i].delete();
      model_hold[i] = 1;
      blank_from[i] = cyc - 2;
      blank_to[i] = cyc + 100000;
      enabled_before[i] = enabled[i];
      enabled[i] = 0;
      enable_edge[i] = cyc;
      n_value[i] = N_RESET;
      n_before[i] = N_RESET;
      ready_mode[i] = 0;
      tracker[i].reset();
      fill_clear(i);
      reset_port_stats(i);
    end
    history.clear();
    coef_ctrl = 6'h0F;

    // EDGES IN RESET
    // The core domain sets up_ready on its first edge out of reset, and the AXI domain raises
    // arready for a waiting read on its first edge with both domains out of reset. The
    // partitions' domains show their reset only in cleared outputs and in the traffic below.
    fork
      begin
        #0.5;
        if (up_ready !== 1'b0)
          fail("up_ready high after test_mode fell");
        for (int i = 0; i < 4; i++)
          if (port_valid[i] !== 1'b0 || port_sample[i] !== '0 || port_mask[i] !== '0 || port_n[i] !== '0 ||
              port_cts[i] !== '0 || port_update[i] !== 1'b0)
            fail($sformatf("port %0d: output not cleared after test_mode fell", i));
        do begin
          @(posedge core_clk);
          #0.5;
        end while (up_ready !== 1'b1 && cyc - exit_cycle < 8);
        core_held = int'(cyc - exit_cycle) - 1;
      end
      begin
        do begin
          @(posedge axi_domain_clock);
          #0.5;
        end while (s_axi_arready !== 1'b1 && axi_domain_edges - axi_base < 8);
        axi_held = int'(axi_domain_edges - axi_base) - 1;
      end
      read_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, RESP_OKAY);
    join
    note($sformatf("test-mode exit with stages at %0d: core reset for %0d edges, AXI reset for %0d edges", stale_one,
                   core_held, axi_held));
    if (core_held < 2 || core_held > EXIT_EDGES_MAX)
      fail($sformatf("core domain in reset for %0d edges after test_mode fell, expected 2 to %0d", core_held,
                     EXIT_EDGES_MAX));
    if (axi_held < 2 || axi_held > EXIT_EDGES_MAX)
      fail($sformatf("AXI domain in reset for %0d edges after test_mode fell, expected 2 to %0d", axi_held,
                     EXIT_EDGES_MAX));

    // AS AFTER POWER-UP
    for (int addr = 0; addr < 'h500; addr += 4) begin
      if (!reg_info(16'(addr), reset_value, defined, writable))
        continue;
      if (addr == ADDR_PORT_STATUS)
        read_expect(16'(addr), 32'hFFF, 32'h00F, RESP_OKAY);
      else
        read_expect(16'(addr), defined, reset_value, RESP_OKAY);
    end
    for (int i = 0; i < 4; i++)
      if (port_valid[i] !== 1'b0 || port_sample[i] !== '0 || port_n[i] !== '0 || port_cts[i] !== '0)
        fail($sformatf("port %0d: output changed before the port was enabled", i));

    // The stream domains count from 0 at the rate 0 until RATE_INC is written, and the bench's
    // accumulators start from 0 with the rate. The rate reaches the stream domain some 34 ns
    // after the write's handshake, so the bench starts 20 ns after it, which puts the start
    // within the bench's hypotheses at every stream period.
    source_start = cyc + 40;
    source_next = 0;
    source_on = 1;
    for (int i = 0; i < 4; i++)
      fork
        write_expect(port_reg(i, OFFSET_RATE_INC), rate_inc[i], RESP_OKAY);
        begin
          do
            @(posedge axi_bus_clk);
          while (!(s_axi_awvalid && s_axi_awready));
          #20.0;
          model_hold[i] = 0;
          blank_to[i] = cyc + 12;
        end
      join
    for (int i = 0; i < 4; i++)
      program_port(i);
    set_coef_ctrl(6'h0F);
    load_filter(0);
    set_enable(4'hF, RESP_OKAY);
    wait_valid_all(4);
    check_latency(4'hF);
  endtask

  // RESETS
  function automatic longint next_due();
    if (presenting)
      return cyc;
    return source_start + longint'(source_next) * source_period + (source_delay_set ? source_delay : 0);
  endfunction

  // Whether any port has an instant within this window around the current edge.
  function automatic bit instant_near(int behind, int ahead);
    for (int i = 0; i < 4; i++) begin
      if (behind >= 0 && cyc - last_instant_edge[i] <= behind)
        return 1;
      if (instant_gap[i] > 0 && last_instant_edge[i] + instant_gap[i] - cyc <= ahead)
        return 1;
    end
    return 0;
  endfunction

  // Core reset while port 0's toggle is 1 and a source frame falls due, released
  // clear of every port's instants.
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      reset_edge;
    longint      release_edge;
    watchdog_us = 2000.0;
    bring_up(4'hF, 1);
    wait_valid_all(10);

    // port 0 holds a frame in its output register through the reset
    ready_mode[0] = 2;
    wait_frames(0, 1);
    do
      @(posedge core_clk);
    while (!(toggle[0] && next_due() - cyc >= 14 && next_due() - cyc <= 24 && !instant_near(-1, 24)));
    note($sformatf("core reset with toggles %0b%0b%0b%0b", toggle[3], toggle[2], toggle[1], toggle[0]));
    if (port_valid[0] !== 1'b1)
      fail("port 0: no frame waiting before the core reset");

    // A read accepted just before the reset completes with its data.
    fork
      begin
        axi_read(port_reg(1, OFFSET_N_VALUE), data, resp);
        if (resp !== RESP_OKAY || data[19:0] !== 20'(n_value[1]))
          fail($sformatf("read across the core reset: 0x%08h response %0d", data, resp));
      end
      begin
        do
          @(posedge axi_bus_clk);
        while (!(s_axi_arvalid && s_axi_arready));
        @(negedge core_clk);
        core_rst_n = 0;
      end
    join
    reset_edge = cyc;
    for (int i = 0; i < 4; i++) begin
      pending[i].delete();
      blank_from[i] = reset_edge - 2;
      blank_to[i] = reset_edge + 100000;
    end

    // A read issued during the reset waits for the release.
    fork
      begin
        axi_read(ADDR_ID, data, resp);
        if (resp !== RESP_OKAY || data !== ID_VALUE)
          fail($sformatf("read issued during the core reset: 0x%08h response %0d", data, resp));
      end
      begin
        wait_cycles(24);
        while (instant_near(10, 24))
          @(posedge core_clk);
        release_core();
        release_edge = cyc;
        ready_mode[0] = 0;
        history.clear();
        for (int i = 0; i < 4; i++) begin
          blank_to[i] = release_edge + 12;
          tracker[i].reset();
          fill_clear(i);
        end
      end
    join

    // the frame held through the reset is taken as soon as up_ready returns
    wait_cycles(8);
    if (last_accept_edge < release_edge + 2 || last_accept_edge > release_edge + 5)
      fail($sformatf("first upstream frame after the core reset accepted at edge %0d, release at %0d",
                     last_accept_edge, release_edge));
    wait_valid_all(10);
    check_latency(4'hF);
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [31:0] reset_value;
    logic [31:0] defined;
    bit          writable;
    longint      reset_edge;
    watchdog_us = 1500.0;
    bring_up(4'hF, 1);
    wait_valid_all(5);

    // A read in flight is abandoned.
    fork
      begin
        axi_read(port_reg(2, OFFSET_LATENCY), data, resp);
        if (resp !== 2'd3)
          fail("read in flight during the AXI reset got a response");
      end
      begin
        do
          @(posedge axi_bus_clk);
        while (!(s_axi_arvalid && s_axi_arready));
        #1;
        axi_rst_n = 0;
      end
    join
    reset_edge = cyc;
    for (int i = 0; i < 4; i++) begin
      enabled_before[i] = 1;
      enabled[i] = 0;
      enable_edge[i] = reset_edge;
    end
    repeat (10) @(posedge axi_bus_clk);

    // first cycle after the release
    @(negedge axi_bus_clk);
    axi_rst_n = 1;
    axi_read(ADDR_ID, data, resp);
    if (resp !== RESP_OKAY || data !== ID_VALUE)
      fail($sformatf("first read after the AXI reset: 0x%08h response %0d", data, resp));

    // every register at its reset value, ports stopped
    wait_cycles(800);
    for (int addr = 0; addr < 'h500; addr += 4) begin
      if (!reg_info(16'(addr), reset_value, defined, writable))
        continue;
      if (addr == ADDR_PORT_STATUS)
        read_expect(16'(addr), 32'hFFF, 32'h00F, RESP_OKAY);
      else
        read_expect(16'(addr), defined, reset_value, RESP_OKAY);
    end
    for (int i = 0; i < 4; i++) begin
      int seen;
      seen = frames_seen[i];
      wait_cycles(10);
      if (frames_seen[i] != seen)
        fail($sformatf("port %0d made frames after the AXI reset", i));
      n_value[i] = N_RESET;
      n_before[i] = N_RESET;
      latency[i] = LATENCY_RESET;
      for (int j = 0; j < 8; j++) begin
        select[i][j] = j;
        gain[i][j] = 16'h4000;
      end
    end
    coef_ctrl = 6'h0F;

    // Resynchronize the bench's accumulators with a stream reset, then resume
    // with default N, latency and channels.
    for (int i = 0; i < 4; i++)
      stream_rst_n[i] = 0;
    wait_cycles(10);
    for (int i = 0; i < 4; i++)
      write_expect(port_reg(i, OFFSET_RATE_INC), rate_inc[i], RESP_OKAY);
    for (int i = 0; i < 4; i++) begin
      pending[i].delete();
      fill_clear(i);
      release_stream(i);
    end
    wait_cycles(20);
    set_enable(4'hF, RESP_OKAY);
    wait_valid_all(6);
    check_latency(4'hF);
  endtask

  // Stream resets alone: port 2 with the toggle at 1 and its clock stopped,
  // port 3 with a frame waiting in its output register, and port 2 again with
  // a short pulse. Port 0 is the slowest sink, at 32 kHz.
  task automatic test_reset_stream();
    watchdog_us = 1500.0;
    set_stream(0, 296296, increment(32000.0, 3.375e6));
    set_stream(2, 13333, increment(192000.0, 75.0e6));
    set_stream(3, 33670, increment(96000.0, 29.7e6));
    bring_up(4'hF, 1);
    wait_valid_all(2);

    // port 2, toggle 1, clock stopped during the reset
    do
      wait_quiet(4'h4, 350, 200);
    while (!toggle[2]);
    stream_reset(2, 1);

    // port 3, frame waiting in the output register
    ready_mode[3] = 2;
    wait_frames(3, 1);
    wait_quiet(4'h8, 350, 250);
    if (port_valid[3] !== 1'b1)
      fail("port 3: no frame waiting before the stream reset");
    stream_reset(3, 0);

    // port 2, toggle 1, reset seen by the core domain for one cycle
    short_stream_reset(2);

    wait_valid_all(4);
    check_latency(4'hF);
  endtask

  // A pulse of 0.5 ns on the stream reset, 1 ns before a stream edge, holds the stream
  // domain's synchronized reset for one stream period. At 75 MHz that is less than two core
  // cycles, and the stream edge is chosen 1.5 to 3.5 ns after a core edge, so that the core
  // domain sees the reset in exactly one cycle, while the toggle falls from 1.
  task automatic short_stream_reset(int i);
    real period;
    real next_edge;
    real after_core;
    int  seen;
    period = real'(stream_period_ps[i]) / 1000.0;
    do begin
      @(posedge stream_clk[i]);
      next_edge = $realtime + period;
      after_core = next_edge - core_period / 2.0;
      after_core = after_core - core_period * $floor(after_core / core_period);
    end while (!(toggle[i] && after_core >= 1.5 && after_core <= 3.5 && cyc - last_instant_edge[i] >= 350 &&
                 last_instant_edge[i] + instant_gap[i] - cyc >= 100));
    note($sformatf("stream %0d reset for one core cycle with the toggle at %0d", i, toggle[i]));
    #(period - 1.0);
    stream_rst_n[i] = 0;
    #0.5;
    stream_rst_n[i] = 1;
    while (pending[i].size() > 0)
      no_frame(i, pending[i].pop_front());
    fill_clear(i);

    // no frame before the first real sample instant, some 600 cycles on
    seen = frames_seen[i];
    wait_cycles(400);
    if (frames_seen[i] != seen)
      fail($sformatf("port %0d: frame made before the first sample instant after the stream reset", i));
  endtask

  task automatic stream_reset(int i, bit stop_clock);
    int period;
    int seen;
    int accepted;
    longint assert_edge;
    note($sformatf("stream %0d reset with the toggle at %0d", i, toggle[i]));
    stream_rst_n[i] = 0;
    assert_edge = cyc;
    while (pending[i].size() > 0)
      no_frame(i, pending[i].pop_front());
    fill_clear(i);
    period = stream_period_ps[i];
    if (stop_clock) begin
      wait_cycles(5);
      stream_period_ps[i] = 0;
      wait_cycles(200);
      stream_period_ps[i] = period;
    end
    wait_cycles(40);
    seen = frames_seen[i];
    accepted = frames_accepted[i];
    if (ready_mode[i] == 2) begin
      // the waiting frame is taken in the first cycle after the release
      if (port_valid[i] !== 1'b1)
        fail($sformatf("port %0d: waiting frame lost during the stream reset", i));
      ready_mode[i] = 0;
      release_stream(i);
      wait_cycles(3);
      if (frames_accepted[i] != accepted + 1)
        fail($sformatf("port %0d: waiting frame not accepted after the stream reset", i));
    end else begin
      release_stream(i);
    end
    if (frames_seen[i] != seen)
      fail($sformatf("port %0d: frame made during the stream reset", i));
  endtask

  // RATES AND CTS
  // A 48 kHz source. Port 1 is reset alone with its toggle at 0 and port 2 is
  // enabled late, both at 192 kHz from a 148.5 MHz TMDS clock. Port 3 runs
  // 176.4 kHz from the same clock. These are four times the HDMI rates of 48 and
  // 44.1 kHz, with four times their N, so CTS takes the same values and the fill
  // of 256 stamps takes a quarter of the time.
  // Port 1 runs with N = 27456 and port 2 moves to it after its first CTS, because
  // with d = 24750 an N of 24576 leaves no low bits in d * N for the remainder.
  // Port 1 then moves through two values of N that both saturate CTS, and back.
  task automatic test_rates();
    longint total;
    int     count;
    real    mean;
    int     expected_cts [3];
    watchdog_us = 6000.0;
    source_period = 2400;
    latency[3] = LATENCY_RESET;
    set_stream(1, 53872, increment(192000.0, 18.5625e6));
    set_stream(2, 53872, increment(192000.0, 18.5625e6));
    set_stream(3, 53872, increment(176400.0, 18.5625e6));
    n_value[1] = 27456;
    n_value[2] = 24576;
    n_value[3] = 25088;
    bring_up(4'hB, 1);
    wait_frames(1, 4);

    // port 1, toggle 0
    do
      wait_quiet(4'h2, 300, 200);
    while (toggle[1]);
    stream_reset(1, 0);

    // port 2 enabled in mid-traffic
    wait_quiet(4'h4, 100, 200);
    set_enable(4'hF, RESP_OKAY);

    // Port 0 stops once it has shown valid frames, so that its fast clock is idle in the fill.
    wait_valid_frames(0, 30);
    set_enable(4'hE, RESP_OKAY);
    wait_cycles(1000);
    stream_period_ps[0] = 0;

    // first CTS after each
    wait_fill(1, 258);
    wait_fill(2, 258);
    $display("port 1: first CTS after the stream reset is %0d on frame %0d", first_cts[1], first_cts_frame[1]);
    $display("port 2: first CTS after the enable is %0d on frame %0d", first_cts[2], first_cts_frame[2]);
    expected_cts[1] = int'((64'd24750 * 64'(n_value[1])) >> 12);
    expected_cts[2] = 148500;
    for (int i = 1; i <= 2; i++) begin
      if (first_cts[i] != expected_cts[i] || first_cts_frame[i] != 257)
        fail($sformatf("port %0d: first CTS %0d on frame %0d, expected %0d on frame 257", i, first_cts[i],
                       first_cts_frame[i], expected_cts[i]));
    end
    wait_quiet(4'h4, 300, 200);
    set_n(2, 27456);

    // mean CTS at 176.4 kHz
    while (cts_seen[3].size() < 16)
      @(frame_event);
    total = 0;
    count = cts_seen[3].size();
    foreach (cts_seen[3][k])
      total += cts_seen[3][k];
    mean = real'(total) / real'(count);
    $display("port 3: mean CTS %0.3f over %0d frames at 176.4 kHz with N 25088", mean, count);
    if (mean < 164999.0 || mean > 165001.0)
      fail($sformatf("port 3: mean CTS %0.3f is not 165000 within one count", mean));

    // Port 1 keeps N = 27456 up to here, so that its remainder is checked over many frames.
    // Any N above 173,534 saturates CTS at d = 24750, so the second change below leaves the
    // frames' pairs differing in N alone. Each change waits until the last frame is out,
    // because the bench takes a frame's N from the time of the change.
    wait_quiet(4'h2, 300, 200);
    set_n(1, 200000);
    wait_frames(1, 2);
    wait_quiet(4'h2, 300, 200);
    set_n(1, 240000);
    wait_frames(1, 2);
    if (n_only_updates[1] == 0)
      fail("port 1: no frame carried an update for a change of N alone");
    wait_quiet(4'h2, 300, 200);
    set_n(1, 27456);
    wait_frames(1, 2);

    // CTS register once the ports stop
    set_enable(4'h0, RESP_OKAY);
    wait_idle(4'hF);
    wait_cycles(600);
    for (int i = 0; i < 4; i++) begin
      age_now(i);
      read_expect(port_reg(i, OFFSET_CTS), 32'hFFFFF, cts_model[i].cts, RESP_OKAY);
    end

    // time base past bit 19
    // Upstream frames keep arriving with the ports off until T has carried into bit 19, and
    // port 1 then runs again, so that arrival stamps are checked across the carries of bits
    // 17 and 18.
    while (cyc < 64'd540000)
      wait_cycles(1000);
    set_enable(4'h2, RESP_OKAY);
    wait_valid_frames(1, 3);
    set_enable(4'h0, RESP_OKAY);
    wait_idle(4'hF);
    for (int i = 0; i < 4; i++)
      if (valid_frames[i] < 5)
        fail($sformatf("port %0d: only %0d valid frames", i, valid_frames[i]));
    check_latency(4'hF);
  endtask

  function automatic void age_now(int i);
    while (pending[i].size() > 0 && pending[i][0].core_edge < cyc - 400)
      no_frame(i, pending[i].pop_front());
  endfunction

  // COEFFICIENTS
  task automatic test_coef();
    logic [1:0]  resp;
    int          refused;
    watchdog_us = 2500.0;
    bring_up(4'hF, 1);
    wait_valid_frames(2, 3);

    // disable port 2 in the middle of a pass and load at once
    wait_instant(2, 40);
    set_enable(4'hB, RESP_OKAY);
    set_coef_ctrl(6'h04);
    refused = 0;
    do begin
      axi_write(ADDR_COEF_WINDOW, proto_word(2, 0), 4'hF, resp);
      if (resp == RESP_SLVERR) begin
        refused++;
        if (refused == 1)
          read_expect(ADDR_COEF_WINDOW, 32'hFFFFFFFF, 32'h0, RESP_SLVERR);
      end
    end while (resp == RESP_SLVERR && refused < 500);
    if (resp !== RESP_OKAY)
      fail($sformatf("coefficient load never accepted after disabling port 2 (response %0d)", resp));
    else
      filter[2].write_word(0, proto_word(2, 0));
    $display("coefficient load refused %0d times while port 2 finished its pass", refused);
    if (refused == 0)
      fail("coefficient load accepted while port 2 was in a pass");
    expect_status(32'h4, 32'h4);

    // loads that touch enabled ports are refused
    set_coef_ctrl(6'h0F);
    write_expect(ADDR_COEF_WINDOW + 16'h10, 32'h0BAD_0BAD, RESP_SLVERR);
    set_coef_ctrl(6'h04);

    // back-to-back load, partial strobes refused
    load_filter(2);
    axi_write(ADDR_COEF_WINDOW + 16'h20, 32'hDEAD_BEEF, 4'h3, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("coefficient write with partial strobes: response %0d", resp));
    set_coef_ctrl(6'h04 | (6'd2 << 4));
    read_expect(ADDR_COEF_WINDOW, 32'hFFFFFFFF, proto_word(2, 0), RESP_OKAY);
    set_coef_ctrl(6'h04 | (6'd1 << 4));
    read_expect(ADDR_COEF_WINDOW, 32'hFFFFFFFF, 32'h0, RESP_SLVERR);

    // port 2 runs its new filter
    set_enable(4'hF, RESP_OKAY);
    wait_valid_frames(2, 8);

    // every word of every port
    set_enable(4'h0, RESP_OKAY);
    wait_idle(4'hF);
    set_coef_ctrl(6'h03);
    load_filter(1);
    for (int i = 0; i < 4; i++)
      readback(i);
    set_enable(4'hF, RESP_OKAY);
    wait_valid_all(4);
    check_latency(4'hF);
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    logic [31:0] status;
    int          before_drop;
    watchdog_us = 2000.0;

    // At 288 kHz from 75 MHz, d alternates between 66666 and 66667, so the N of 6272 set
    // below leaves a remainder in the CTS arithmetic.
    set_stream(0, 13333, increment(288000.0, 75.0e6));
    set_stream(3, 33670, increment(96000.0, 29.7e6));
    ready_mode = '{1, 1, 1, 1};
    ready_permille = '{500, 200, 900, 50};
    bring_up(4'hF, 1);
    wait_fill(0, 262);

    // long stall on port 0 with an N change behind it
    wait_frames(0, 1);
    ready_mode[0] = 2;
    wait_cycles(2);
    set_n(0, 6272);
    before_drop = dropped[0];
    wait_cycles(2000);
    if (!port_valid[0])
      fail("port 0: no frame waiting during the stall");
    read_reg(ADDR_PORT_STATUS, status);
    if (!status[4])
      fail("port 0: overrun flag not set by the stall");
    ready_mode[0] = 1;
    wait_frames(0, 6);
    if (dropped[0] - before_drop < 3)
      fail($sformatf("port 0: only %0d frames dropped during the stall", dropped[0] - before_drop));

    // W1C of the overrun flag
    write_expect(ADDR_PORT_STATUS, 32'h10, RESP_OKAY);
    read_reg(ADDR_PORT_STATUS, status);
    if (status[4])
      fail("port 0: overrun flag not cleared by writing 1");
    wait_valid_all(4);
    check_latency(4'hF);
  endtask

  // BURSTS
  task automatic test_burst();
    int accepted_before;
    int low_before;
    watchdog_us = 2000.0;
    for (int i = 0; i < 4; i++) begin
      latency[i] = 12000;
      set_stream(i, 13333, increment(192000.0, 75.0e6));
    end
    bring_up(4'hF, 1);
    wait_valid_all(2);
    repeat (2) begin
      // hold 16 frames back, then release them during a pass of port 0
      wait_frames(0, 1);
      source_hold = cyc + 16 * source_period + 300;
      while (cyc < source_hold - 400)
        @(posedge core_clk);
      wait_quiet(4'h1, 20, 0);
      source_hold = cyc + 30;
      accepted_before = accepted_frames;
      low_before = ready_low_edges;
      wait_cycles(600);
      if (accepted_frames - accepted_before < 16)
        fail($sformatf("burst: only %0d frames accepted", accepted_frames - accepted_before));
      $display("burst: %0d frames in 600 cycles, longest run %0d, up_ready low for %0d cycles",
               accepted_frames - accepted_before, burst_longest, ready_low_edges - low_before);
      wait_valid_all(12);
    end
    if (burst_longest < 4)
      fail("burst: frames were never accepted back to back");
    check_latency(4'hF);
    $display("FIGURE latency_cycles %0d", worst_latency(4'hF));
  endtask

  // AXI CONFLICTS AND ERRORS
  task automatic test_axi_errors();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  held_resp;
    logic [31:0] reset_value;
    logic [31:0] defined;
    bit          writable;
    logic [15:0] unlisted [16];
    longint      write_done;
    longint      read_done;
    int          cycles;
    watchdog_us = 1500.0;
    set_stream(3, 13333, increment(600000.0, 75.0e6));
    wait_cycles(6);
    @(negedge core_clk);
    axi_rst_n = 1;
    core_rst_n = 1;
    wait_cycles(8);

    // reset values
    for (int addr = 0; addr < 'h500; addr += 4) begin
      if (!reg_info(16'(addr), reset_value, defined, writable))
        continue;
      if (addr == ADDR_PORT_STATUS)
        read_expect(16'(addr), 32'hFFF, 32'h00F, RESP_OKAY);
      else
        read_expect(16'(addr), defined, reset_value, RESP_OKAY);
    end

    // unlisted addresses read 0 and ignore writes
    unlisted = '{16'h000C, 16'h0014, 16'h001C, 16'h002C, 16'h0030, 16'h00FC, 16'h0110, 16'h011C,
                 16'h0140, 16'h01FC, 16'h0500, 16'h0600, 16'h0FFC, 16'h2000, 16'h8000, 16'hFFFC};
    foreach (unlisted[k]) begin
      write_expect(unlisted[k], 32'hFFFF_FFFF, RESP_OKAY);
      read_expect(unlisted[k], 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    end

    // read-only registers ignore writes
    write_expect(ADDR_ID, 32'h0, RESP_OKAY);
    read_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, RESP_OKAY);
    write_expect(port_reg(0, OFFSET_CTS), 32'hFFFFF, RESP_OKAY);
    read_expect(port_reg(0, OFFSET_CTS), 32'hFFFFF, 32'h0, RESP_OKAY);
    write_expect(ADDR_BIST_FAIL, 32'hFFFFF, RESP_OKAY);
    read_expect(ADDR_BIST_FAIL, 32'hFFFFF, 32'h0, RESP_OKAY);
    write_expect(ADDR_BIST_STATUS, 32'hF, RESP_OKAY);
    read_expect(ADDR_BIST_STATUS, 32'hF, 32'h0, RESP_OKAY);

    // byte strobes and ignored address bits
    axi_write(port_reg(1, OFFSET_LATENCY), 32'h00AB_CDEF, 4'h1, resp);
    read_expect(port_reg(1, OFFSET_LATENCY), 32'hFFFFFF, (LATENCY_RESET & 32'hFFFF00) | 32'hEF, RESP_OKAY);
    axi_write(port_reg(1, OFFSET_LATENCY), 32'h00AB_CDEF, 4'h6, resp);
    read_expect(port_reg(1, OFFSET_LATENCY), 32'hFFFFFF, 32'hABCDEF, RESP_OKAY);
    read_expect(port_reg(1, OFFSET_LATENCY) + 16'h3, 32'hFFFFFF, 32'hABCDEF, RESP_OKAY);
    write_expect(port_reg(2, OFFSET_N_VALUE) + 16'h2, 32'h1234, RESP_OKAY);
    read_expect(port_reg(2, OFFSET_N_VALUE), 32'hFFFFF, 32'h1234, RESP_OKAY);

    // write before read in one cycle
    fork
      begin
        axi_write(port_reg(0, OFFSET_LATENCY), 32'h2345, 4'hF, resp);
        write_done = axi_bresp_edge;
      end
      begin
        axi_read(port_reg(0, OFFSET_LATENCY), data, resp);
        read_done = axi_rresp_edge;
        if (data[23:0] !== 24'h2345)
          fail($sformatf("read issued with a write saw 0x%06h", data[23:0]));
      end
    join
    if (read_done <= write_done)
      fail("read completed before the write issued in the same cycle");

    // write presented while a read waits for its response
    read_hold = 12;
    fork
      begin
        axi_read(port_reg(1, OFFSET_LATENCY), data, resp);
        read_done = axi_rresp_edge;
        if (resp !== RESP_OKAY || data[23:0] !== 24'hABCDEF)
          fail($sformatf("read held by rready: 0x%06h response %0d", data[23:0], resp));
      end
      begin
        do
          @(posedge axi_bus_clk);
        while (!(s_axi_arvalid && s_axi_arready));
        axi_write(port_reg(1, OFFSET_LATENCY), 32'h3456, 4'hF, held_resp);
        write_done = axi_write_edge;
        if (held_resp !== RESP_OKAY)
          fail($sformatf("write behind a held read: response %0d", held_resp));
      end
    join
    read_hold = 0;
    if (write_done <= read_done)
      fail("write accepted before the waiting read response was taken");
    read_expect(port_reg(1, OFFSET_LATENCY), 32'hFFFFFF, 32'h3456, RESP_OKAY);

    // coefficient write with partial strobes
    set_coef_ctrl(6'h0F);
    axi_write(ADDR_COEF_WINDOW + 16'h40, 32'h1111_2222, 4'h7, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("coefficient write with strobes 0x7: response %0d", resp));

    // traffic with port 3 at 600 kHz
    source_start = cyc + 40;
    source_next = 0;
    source_on = 1;
    for (int i = 0; i < 4; i++)
      program_port(i);
    load_filter(0);
    for (int i = 0; i < 4; i++)
      release_stream(i);
    wait_cycles(20);
    set_enable(4'hF, RESP_OKAY);
    wait_valid_all(2);

    // refusals while ports run
    write_expect(port_reg(2, OFFSET_RATE_INC), 32'h1234_5678, RESP_SLVERR);
    read_expect(port_reg(2, OFFSET_RATE_INC), 32'hFFFFFFFF, rate_inc[2], RESP_OKAY);
    set_coef_ctrl(6'h01);
    write_expect(ADDR_COEF_WINDOW, 32'h0, RESP_SLVERR);
    set_coef_ctrl(6'h00 | (6'd2 << 4));
    read_expect(ADDR_COEF_WINDOW, 32'hFFFFFFFF, 32'h0, RESP_SLVERR);
    write_expect(ADDR_BIST_CTRL, 32'h1, RESP_SLVERR);

    // overrun on port 1, missed on port 3
    wait_frames(1, 1);
    ready_mode[1] = 2;
    wait_cycles(2000);
    ready_mode[1] = 0;
    wait_frames(1, 2);
    set_enable(4'h7, RESP_OKAY);
    wait_cycles(600);
    read_reg(ADDR_PORT_STATUS, data);
    if (data[11:4] !== 8'h82)
      fail($sformatf("PORT_STATUS flags 0x%02h, expected missed 3 and overrun 1", data[11:4]));
    write_expect(ADDR_PORT_STATUS, 32'h000, RESP_OKAY);
    expect_status(32'hFF0, 32'h820);
    write_expect(ADDR_PORT_STATUS, 32'h020, RESP_OKAY);
    expect_status(32'hFF0, 32'h800);
    write_expect(ADDR_PORT_STATUS, 32'h80F, RESP_OKAY);
    expect_status(32'hFF0, 32'h000);
    if (missed[3] == 0)
      fail("port 3: no instant was missed at 600 kHz");

    // requests that meet a BIST run
    set_enable(4'h0, RESP_OKAY);
    wait_idle(4'hF);
    axi_write(ADDR_BIST_CTRL, 32'h1, 4'hF, resp);
    if (resp !== RESP_OKAY)
      fail("BIST start with idle ports refused");
    write_expect(ADDR_COEF_CTRL, 32'h0F, RESP_OKAY);
    coef_ctrl = 6'h0F;
    write_expect(ADDR_COEF_WINDOW, 32'h0, RESP_SLVERR);
    read_expect(ADDR_COEF_WINDOW, 32'hFFFFFFFF, 32'h0, RESP_SLVERR);
    set_enable(4'h4, RESP_SLVERR);
    set_enable(4'h0, RESP_OKAY);
    read_expect(ADDR_BIST_STATUS, 32'h1, 32'h1, RESP_OKAY);
    wait_bist_done(bist_write_edge, BIST_AXI_DELAY + BIST_RUN_CYCLES, "BIST_CTRL write", cycles);
    bist_clears();
    read_expect(ADDR_BIST_STATUS, 32'h7, 32'h2, RESP_OKAY);
    set_enable(4'h4, RESP_OKAY);
  endtask

  // STARTUP AND UNDERRUN
  task automatic test_startup_underrun();
    int zeros_before;
    watchdog_us = 2500.0;
    latency[2] = 3600;
    latency[3] = 40000;
    bring_up(4'hF, 1);
    for (int i = 0; i < 3; i++)
      wait_valid_frames(i, 1);
    for (int i = 0; i < 3; i++)
      $display("port %0d: first valid frame is frame %0d", i, first_valid_frame[i]);
    if (valid_frames[3] != 0)
      fail("port 3: valid window more than 60 periods ahead");

    // port 3 brought within 60 periods
    wait_quiet(4'h8, 200, 200);
    write_expect(port_reg(3, OFFSET_LATENCY), 3000, RESP_OKAY);
    latency[3] = 3000;
    wait_valid_frames(3, 4);

    // invalid channel 5 with garbage data, then invalid channels 0 and 7
    source_mask = 8'hDF;
    wait_valid_frames(1, 30);
    source_mask = 8'h7E;
    wait_valid_frames(1, 10);
    source_mask = 8'hFF;

    // source time stamps restart backwards
    source_shift_from = source_next + 2;
    source_shift = 32'hFFFE_7960;
    wait_valid_frames(0, 40);

    // pause past the playout delay
    source_skip_from = source_next + 1;
    source_skip_to = source_next + 21;
    zeros_before = zero_frames[0];
    wait_cycles(22 * source_period);
    if (zero_frames[0] - zeros_before < 5)
      fail($sformatf("port 0: %0d zero frames during the source pause", zero_frames[0] - zeros_before));
    wait_valid_all(6);
    check_latency(4'hF);
  endtask

endmodule
