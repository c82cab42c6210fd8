// Short run of the routed netlists that traces every output of asrc_top before each core clock edge.
`timescale 1ns/1ps
module asrc_delay_tb;

  import asrc_model_pkg::*;

  localparam real CORE_PERIOD  = 8.680;
  localparam real SHIFT_PERIOD = 40.000;   // scan shift at 25 MHz
  localparam real STREAM_HIGH  = 6.666;
  localparam real STREAM_LOW   = 6.667;    // 13.333 ns in all
  localparam real SAMPLE_LEAD  = 0.500;    // outputs are traced this long before a rising core edge
  localparam int  SOURCE_PERIOD = 40;      // core cycles between upstream frames
  localparam int  SHIFT_CYCLES  = 8;

  // Each port's rate increment is 2^32 / K, rounded, with K stream cycles between instants.
  // For K of 291, 388 and 485 that span is within 0.1 ns of a whole number of core cycles, so
  // every instant of a port reaches the core at nearly the same point of the core cycle.
  localparam logic [31:0] RATE_INC [4] = '{32'd14759338, 32'd11069503, 32'd14759338, 32'd8855603};
  localparam int          N_VALUE [4]  = '{6144, 6272, 6864, 5120};
  localparam int          LATENCY [4]  = '{200, 240, 280, 320};

`include "asrc_top_instance.svh"

  // TRACE
  int     trace;
  longint cycle;
  string  phase;
  bit     axi_edge;              // the coming core edge is also a rising AXI edge
  event   sample_point;

  function automatic void trace_outputs();
    $fwrite(trace, "O %0d %s %0d %b %b%b %b%h %b%h%h %b", cycle, test_mode === 1'b1 ? "shift" : "func", axi_edge,
            up_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rdata,
            s_axi_arready);
    for (int i = 0; i < 4; i++)
      $fwrite(trace, " %b %h %h %h %h %b", port_valid[i], port_sample[i], port_mask[i], port_n[i], port_cts[i],
              port_update[i]);
    $fwrite(trace, " %h %b %b\n", scan_out, bist_done, bist_fail);
  endfunction

  task automatic enter(string name);
    phase = name;
    $fwrite(trace, "P %0d %0d %s\n", cycle, longint'($realtime * 1000.0), name);
    $display("%0t: %s at core cycle %0d", $time, name, cycle);
  endtask

  // CORE AND AXI CLOCKS
  // Both stop low between two cycles when asked, which is how the tester changes modes.
  real     core_period;
  bit      clock_stop;
  bit      clock_stopped;
  realtime last_core_edge;

  initial begin
    core_clk = 0;
    axi_clk = 0;
    cycle = 0;
    core_period = CORE_PERIOD;
    clock_stop = 0;
    clock_stopped = 0;
    last_core_edge = 0.0;
    forever begin
      if (clock_stop && !axi_clk) begin
        clock_stopped = 1;
        wait (!clock_stop);
        clock_stopped = 0;
      end
      #(core_period / 2.0 - SAMPLE_LEAD);
      axi_edge = test_mode !== 1'b1 && !axi_clk;
      trace_outputs();
      -> sample_point;
      #(SAMPLE_LEAD);
      core_clk = 1;
      last_core_edge = $realtime;
      cycle++;
      if (test_mode !== 1'b1)
        axi_clk = !axi_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  task automatic stop_clocks();
    clock_stop = 1;
    wait (clock_stopped);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(sample_point);
  endtask

  // STREAM CLOCKS
  // A stream clock starts at a fixed offset after a rising core edge, and its reset is released
  // on the first falling edge, from the second on, that lies inside the guard window of a core
  // cycle. Each port's sample instants then fall at the same stream edges of every start.
  real     stream_phase [4];
  int      stream_held [4];          // periods that the clock stays low after its start
  bit      stream_run [4];
  event    stream_start [4];
  realtime stream_edge [4];
  real     guard_early;
  real     guard_late;

  for (genvar i = 0; i < 4; i++) begin : g_stream
    initial begin
      int falls;
      stream_clk[i] = 0;
      forever begin
        @(stream_start[i]);
        @(posedge core_clk);
        #(stream_phase[i] + stream_held[i] * (STREAM_HIGH + STREAM_LOW));
        falls = 0;
        while (stream_run[i]) begin
          stream_clk[i] = 1;
          stream_edge[i] = $realtime;
          #(STREAM_HIGH);
          stream_clk[i] = 0;
          falls++;
          if (!stream_rst_n[i] && falls >= 2 && inside_cycle()) begin
            stream_rst_n[i] = 1;
            $fwrite(trace, "R %0d %0d %0d\n", i, longint'($realtime * 1000.0), longint'(since_core_edge() * 1000.0));
          end
          #(STREAM_LOW);
        end
      end
    end
  end

  function automatic real since_core_edge();
    return $realtime - last_core_edge;
  endfunction

  function automatic bit inside_cycle();
    return since_core_edge() >= guard_early && since_core_edge() <= guard_late;
  endfunction

  // Each toggle of a sample instant is traced with the stream edge that launched it and that
  // edge's distance from the last rising core edge, which decides the core edge that sees it.
  function automatic void crossing(int i);
    if (test_mode !== 1'b0 || !stream_run[i] || stream_rst_n[i] !== 1'b1)
      return;
    $fwrite(trace, "C %0d %0d %0d\n", i, longint'(stream_edge[i] * 1000.0),
            longint'((stream_edge[i] - core_edge_before(stream_edge[i])) * 1000.0));
  endfunction

  realtime core_edges [$];

  always @(posedge core_clk) begin
    core_edges.push_back($realtime);
    if (core_edges.size() > 8)
      void'(core_edges.pop_front());
  end

  function automatic realtime core_edge_before(realtime moment);
    realtime found;
    found = 0.0;
    foreach (core_edges[k])
      if (core_edges[k] <= moment)
        found = core_edges[k];
    return found;
  endfunction

`ifdef ON_RTL
  always @(dut.u_port0.u_ncts.stream_toggle) crossing(0);
  always @(dut.u_port1.u_ncts.stream_toggle) crossing(1);
  always @(dut.u_port2.u_ncts.stream_toggle) crossing(2);
  always @(dut.u_port3.u_ncts.stream_toggle) crossing(3);
`else
  always @(dut.u_port0.\u_ncts.stream_toggle ) crossing(0);
  always @(dut.u_port1.\u_ncts.stream_toggle ) crossing(1);
  always @(dut.u_port2.\u_ncts.stream_toggle ) crossing(2);
  always @(dut.u_port3.\u_ncts.stream_toggle ) crossing(3);
`endif

  task automatic start_streams();
    for (int i = 0; i < 4; i++) begin
      stream_run[i] = 1;
      -> stream_start[i];
    end
  endtask

  task automatic stop_streams();
    for (int i = 0; i < 4; i++)
      stream_run[i] = 0;
    wait_cycles(4);
  endtask

  // AXI MASTER
  // Requests change on falling AXI edges and answers are read at the sample point before a
  // rising one.
  task automatic axi_write(logic [15:0] addr, logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do
      @(sample_point);
    while (!(axi_edge && s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    @(negedge axi_clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    do
      @(sample_point);
    while (!(axi_edge && s_axi_bvalid === 1'b1));
    if (s_axi_bresp !== RESP_OKAY)
      $display("%0t: write of 0x%08h to 0x%04h answered %b", $time, data, addr, s_axi_bresp);
    @(negedge axi_clk);
    s_axi_bready = 0;
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    do
      @(sample_point);
    while (!(axi_edge && s_axi_arready === 1'b1));
    @(negedge axi_clk);
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    do
      @(sample_point);
    while (!(axi_edge && s_axi_rvalid === 1'b1));
    data = s_axi_rdata;
    @(negedge axi_clk);
    s_axi_rready = 0;
  endtask

  // COEFFICIENTS
  // A Blackman-windowed sinc with its cut-off at 0.45 of the source rate.
  int prototype [2048];

  function automatic void make_prototype();
    real pi;
    real x;
    real window;
    real value;
    pi = 3.14159265358979;
    for (int j = 0; j < 2048; j++) begin
      x = real'(j - 1024) / 32.0;
      window = 0.42 - 0.5 * $cos(2.0 * pi * j / 2048.0) + 0.08 * $cos(4.0 * pi * j / 2048.0);
      value = j == 1024 ? 0.9 : $sin(0.9 * pi * x) / (pi * x);
      prototype[j] = int'($floor(value * window * 32767.0 + 0.5));
    end
  endfunction

  // Words first to last of every phase, each word holding taps 2m and 2m + 1
  task automatic load_coefficients(int first, int last);
    int word;
    for (int p = 0; p < 32; p++)
      for (int m = first; m <= last; m++) begin
        word = 32 * p + m;
        axi_write(ADDR_COEF_WINDOW + 16'(4 * word),
                  {16'(prototype[coef_index(word, 1)]), 16'(prototype[coef_index(word, 0)])});
      end
  endtask

  // PORT SETTINGS
  task automatic configure_ports();
    for (int i = 0; i < 4; i++) begin
      axi_write(port_reg(i, OFFSET_RATE_INC), RATE_INC[i]);
      axi_write(port_reg(i, OFFSET_N_VALUE), N_VALUE[i]);
      axi_write(port_reg(i, OFFSET_LATENCY), LATENCY[i]);
      for (int j = 0; j < 8; j++)
        axi_write(channel_reg(i, j), {12'd0, 4'(i == 1 ? 7 - j : j), 16'(16'h4000 - 16'(i * j * 16'h0300))});
    end
    axi_write(ADDR_COEF_CTRL, 32'h0F);
  endtask

  // UPSTREAM SOURCE
  // One frame every SOURCE_PERIOD cycles, held until it is taken.
  bit     source_on;
  longint source_due;
  int     source_frame;

  function automatic logic [191:0] frame_samples(int k);
    logic [191:0] bus;
    real          pi;
    pi = 3.14159265358979;
    for (int ch = 0; ch < 8; ch++)
      bus[24*ch +: 24] = 24'(int'($floor(6000000.0 * $sin(2.0 * pi * k / (29.0 + 6.0 * ch)))));
    return bus;
  endfunction

  initial begin
    up_valid = 0;
    up_sample = '0;
    up_mask = '0;
    up_timestamp = '0;
    source_on = 0;
    source_frame = 0;
    forever begin
      @(sample_point);
      if (up_valid && up_ready === 1'b1)
        source_frame++;
      @(negedge core_clk);
      if (up_valid && !(source_on && cycle >= source_due + longint'(source_frame) * SOURCE_PERIOD))
        up_valid = 0;
      else if (source_on && cycle >= source_due + longint'(source_frame) * SOURCE_PERIOD) begin
        up_valid = 1;
        up_sample = frame_samples(source_frame);
        up_mask = source_frame % 16 == 5 ? 8'hBF : 8'hFF;
        up_timestamp = 32'h0010_0000 + 32'(source_frame * SOURCE_PERIOD);
      end
    end
  end

  task automatic start_source();
    source_frame = 0;
    source_due = cycle + 4;
    source_on = 1;
  endtask

  // PORT SINKS
  // Each sink refuses one cycle in 5 + N, so that frames also wait.
  int frames [4];
  int nonzero_frames [4];

  initial begin
    for (int i = 0; i < 4; i++) begin
      port_ready[i] = 1;
      frames[i] = 0;
      nonzero_frames[i] = 0;
    end
    forever begin
      @(sample_point);
      for (int i = 0; i < 4; i++)
        if (port_valid[i] === 1'b1 && port_ready[i]) begin
          frames[i]++;
          if (port_sample[i] != '0)
            nonzero_frames[i]++;
        end
      @(negedge core_clk);
      for (int i = 0; i < 4; i++)
        port_ready[i] = cycle % (5 + i) != 0;
    end
  end

  task automatic wait_frames(int count);
    int target [4];
    for (int i = 0; i < 4; i++)
      target[i] = nonzero_frames[i] + count;
    for (int i = 0; i < 4; i++)
      while (nonzero_frames[i] < target[i])
        @(sample_point);
  endtask

  // MODE CHANGES
  task automatic release_resets();
    @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    $fwrite(trace, "R release %0d %0d\n", longint'($realtime * 1000.0), longint'(since_core_edge() * 1000.0));
    wait_cycles(8);
  endtask

  // The functional clocks stop low, test_mode moves the AXI and stream domains onto core_clk,
  // and scan_en follows one stopped clock later. On the way back every reset pin is driven low
  // while test_mode still passes it straight through, and a few capture cycles load the low
  // pin into the reset synchronizers. Leaving test mode with the pins high would hand each
  // domain's reset to whatever the shift left in its synchronizer.
  task automatic scan_shift();
    stop_clocks();
    #5;
    test_mode = 1;
    #5;
    scan_en = 1;
    #5;
    core_period = SHIFT_PERIOD;
    clock_stop = 0;
    for (int k = 0; k < SHIFT_CYCLES; k++) begin
      @(negedge core_clk);
      scan_in = 16'($urandom);
    end
    @(sample_point);
    stop_clocks();
    #5;
    scan_en = 0;
    #5;
    core_rst_n = 0;
    axi_rst_n = 0;
    for (int i = 0; i < 4; i++)
      stream_rst_n[i] = 0;
    $fwrite(trace, "R assert %0d %0d\n", longint'($realtime * 1000.0), longint'(since_core_edge() * 1000.0));
    #5;
    clock_stop = 0;
    wait_cycles(3);
    stop_clocks();
    #5;
    test_mode = 0;
    #5;
    core_period = CORE_PERIOD;
    clock_stop = 0;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do
      axi_read(ADDR_PORT_STATUS, status);
    while (status[3:0] !== 4'hF);
  endtask

  task automatic bist_run();
    logic [31:0] status;
    logic [31:0] flags;
    axi_write(ADDR_BIST_CTRL, 32'h1);
    while (bist_done !== 1'b1)
      @(sample_point);
    axi_read(ADDR_BIST_STATUS, status);
    axi_read(ADDR_BIST_FAIL, flags);
    $display("BIST status 0x%0h, fail flags 0x%05h, bist_fail %b", status[3:0], flags[19:0], bist_fail);
  endtask

  // TEST-MODE EXIT PROBES
  // Each domain's reset is taken where it leaves its synchronizer for the domain's reset
  // tree, its clock at the clock pin of the synchronizer's second stage, and the stages at
  // their outputs. On a netlist these names change with every synthesis, so they are found
  // in the netlists and read from a generated file that DELAY_EXIT_PROBES names.
  localparam int  EXIT_DOMAINS      = 10;
  localparam int  EXIT_EDGES_MIN    = 2;
  localparam int  EXIT_EDGES_MAX    = 3;
  localparam int  EXIT_SHIFT_CYCLES = 1500;   // longest chain 1,492 flops
  localparam real EXIT_RESTART      = 10.0;   // fall of test_mode to the core clock's restart

  logic       exit_reset [EXIT_DOMAINS];
  logic       exit_clock [EXIT_DOMAINS];
  logic [1:0] exit_stages [EXIT_DOMAINS];

`define EXIT_DOMAIN(index, reset, clock, stage1, stage2) \
  assign exit_reset[index] = reset; \
  assign exit_clock[index] = clock; \
  assign exit_stages[index] = {stage1, stage2};

`ifdef ON_RTL
`define EXIT_SYNC(index, sync) `EXIT_DOMAIN(index, sync.rst_n_out, sync.clk, sync.stage1, sync.stage2)
  `EXIT_SYNC(0, dut.u_port0.u_core_reset)
  `EXIT_SYNC(1, dut.u_port0.u_stream_reset)
  `EXIT_SYNC(2, dut.u_port1.u_core_reset)
  `EXIT_SYNC(3, dut.u_port1.u_stream_reset)
  `EXIT_SYNC(4, dut.u_port2.u_core_reset)
  `EXIT_SYNC(5, dut.u_port2.u_stream_reset)
  `EXIT_SYNC(6, dut.u_port3.u_core_reset)
  `EXIT_SYNC(7, dut.u_port3.u_stream_reset)
  `EXIT_SYNC(8, dut.u_core_reset_sync)
  `EXIT_SYNC(9, dut.u_axi_reset_sync)
`else
`include `DELAY_EXIT_PROBES
`endif

  function automatic string exit_domain_name(int domain);
    if (domain == 8)
      return "top core";
    if (domain == 9)
      return "top AXI";
    return $sformatf("u_port%0d %s", domain / 2, domain % 2 ? "stream" : "core");
  endfunction

  // EDGES IN RESET
  // Every rising edge of a domain's clock after test_mode falls is counted until the domain's
  // reset, once asserted, is released.
  bit      exit_armed;
  int      exit_edges [EXIT_DOMAINS];
  bit      exit_asserted [EXIT_DOMAINS];
  bit      exit_released [EXIT_DOMAINS];
  realtime exit_first_edge [EXIT_DOMAINS];
  realtime exit_fall;
  int      exit_failures;

  initial begin
    exit_armed = 0;
    exit_failures = 0;
  end

  for (genvar domain = 0; domain < EXIT_DOMAINS; domain++) begin : g_exit
    always @(posedge exit_clock[domain])
      if (exit_armed && !exit_released[domain] && exit_reset[domain] !== 1'b1) begin
        if (exit_edges[domain] == 0)
          exit_first_edge[domain] = $realtime - exit_fall;
        exit_edges[domain]++;
      end

    always @(exit_reset[domain])
      if (exit_armed && exit_reset[domain] === 1'b0)
        exit_asserted[domain] = 1;
      else if (exit_armed && exit_asserted[domain] && exit_reset[domain] === 1'b1)
        exit_released[domain] = 1;
  end

  function automatic void exit_fail(string message);
    exit_failures++;
    $display("EXIT FAIL %s", message);
  endfunction

  // The domains of one kind are judged together, and a failure ends the run, because a domain
  // that left reset with stale state may never answer again.
  task automatic exit_bound(bit stale, bit stream);
    int held;
    for (int domain = 0; domain < EXIT_DOMAINS; domain++) begin
      if ((domain < 8 && domain % 2 == 1) != stream)
        continue;
      held = exit_asserted[domain] ? exit_edges[domain] : 0;
      $display("EXIT stages %0d, %s: reset for %0d edges, first %0.3f ns after the fall%s", stale,
               exit_domain_name(domain), held, exit_first_edge[domain],
               !exit_asserted[domain] ? ", never asserted" : !exit_released[domain] ? ", never released" : "");
      if (!exit_asserted[domain] || !exit_released[domain] || held < EXIT_EDGES_MIN || held > EXIT_EDGES_MAX)
        exit_fail($sformatf("stages %0d, %s: reset for %0d edges after test_mode fell, expected %0d to %0d", stale,
                            exit_domain_name(domain), held, EXIT_EDGES_MIN, EXIT_EDGES_MAX));
      if (!stale && (domain == 1 || domain == 9) && !(exit_first_edge[domain] < EXIT_RESTART))
        exit_fail($sformatf("stages 0, %s: no short edge at the fall", exit_domain_name(domain)));
    end
    if (exit_failures) begin
      $display("EXIT run stopped after %0d failures", exit_failures);
      $fwrite(trace, "T %0d %s\n", cycle, phase);
      $fclose(trace);
      $finish;
    end
  endtask

  task automatic set_reset_pins(logic level);
    core_rst_n = level;
    axi_rst_n = level;
    for (int i = 0; i < 4; i++)
      stream_rst_n[i] = level;
  endtask

  // After power-up a stream domain runs from the third rising edge after the fall that
  // releases its pin, and after an exit from the third edge of its clock, or from the second
  // after a short edge. In an exit its clock stays low for the difference, so that its
  // instants keep their place in the core cycle.
  function automatic int release_falls(int i);
    real since;
    for (int falls = 2; falls < 64; falls++) begin
      since = stream_phase[i] + STREAM_HIGH + (falls - 1) * (STREAM_HIGH + STREAM_LOW);
      since -= CORE_PERIOD * $floor(since / CORE_PERIOD);
      if (since >= guard_early && since <= guard_late)
        return falls;
    end
    return 0;
  endfunction

  // TEST-MODE EXIT
  // A shift of ones or zeros through every chain leaves each synchronizer's stages at that
  // value, and test_mode then falls with every reset pin high and the core clock stopped low.
  // The chains are not stitched in RTL, so there the stages take their zeros from the reset
  // pins in capture cycles, and the pins rise with the clock stopped just before the fall.
  task automatic scan_exit(bit stale);
    string       name;
    logic [31:0] data;
    logic [31:0] reset_value;
    logic [31:0] defined;
    bit          writable;
    name = $sformatf("%0d", stale);

    // QUIET PORTS
    axi_write(ADDR_PORT_ENABLE, 32'h0);
    wait_idle();
    source_on = 0;
    wait_cycles(100);
    stop_streams();

    // SHIFT
    enter({"exit_shift_", name});
    stop_clocks();
    #5;
    test_mode = 1;
    #5;
    scan_en = 1;
    scan_in = stale ? '1 : '0;
    #5;
    core_period = SHIFT_PERIOD;
    clock_stop = 0;
    repeat (EXIT_SHIFT_CYCLES)
      @(posedge core_clk);
    stop_clocks();
    #5;
    scan_en = 0;
    scan_in = '0;
`ifdef ON_RTL
    if (!stale) begin
      #5;
      set_reset_pins(0);
      #5;
      clock_stop = 0;
      wait_cycles(3);
      stop_clocks();
      #5;
      set_reset_pins(1);
    end
`endif

    // FALL OF TEST_MODE
    // With stages at 0, axi_clk and stream 0's clock are high at the fall, so that their muxes
    // give the AXI domain and port 0's stream domain a short rising edge.
    #5;
    if (!stale) begin
      axi_clk = 1;
      stream_clk[0] = 1;
    end
    #5;
    for (int domain = 0; domain < EXIT_DOMAINS; domain++) begin
      if (exit_stages[domain] !== {stale, stale})
        exit_fail($sformatf("stages %0d, %s: stages %b before test_mode fell", stale, exit_domain_name(domain),
                            exit_stages[domain]));
      exit_edges[domain] = 0;
      exit_asserted[domain] = 0;
      exit_released[domain] = 0;
      exit_first_edge[domain] = 0.0;
    end
    enter({"exit_", name});
    $fwrite(trace, "R assert %0d %0d\n", longint'($realtime * 1000.0), longint'(since_core_edge() * 1000.0));
    exit_fall = $realtime;
    exit_armed = 1;
    test_mode = 0;
    #(EXIT_RESTART - 4.0);
    stream_clk[0] = 0;
    #4.0;
    core_period = CORE_PERIOD;
    clock_stop = 0;

    // AS AFTER POWER-UP
    // The outputs are cleared before the first core edge, and every register reads its reset
    // value once the core and AXI domains are out of reset.
    wait_cycles(1);
    if (up_ready !== 1'b0)
      exit_fail($sformatf("stages %0d: up_ready %b after test_mode fell", stale, up_ready));
    for (int i = 0; i < 4; i++)
      if (port_valid[i] !== 1'b0 || port_sample[i] !== '0 || port_mask[i] !== '0 || port_n[i] !== '0 ||
          port_cts[i] !== '0 || port_update[i] !== 1'b0)
        exit_fail($sformatf("stages %0d: port %0d outputs not cleared after test_mode fell", stale, i));
    wait_cycles(5);
    exit_bound(stale, 0);

    // REGISTERS
    for (int addr = 0; addr < 'h500; addr += 4) begin
      if (!reg_info(16'(addr), reset_value, defined, writable))
        continue;
      if (addr == ADDR_PORT_STATUS) begin
        defined = 32'hFFF;
        reset_value = 32'h00F;
      end
      axi_read(16'(addr), data);
      if ((data & defined) !== (reset_value & defined))
        exit_fail($sformatf("stages %0d: register 0x%04h reads 0x%08h, reset value 0x%08h", stale, addr, data,
                            reset_value));
    end

    // CONFIGURATION
    // The shift with ones writes into the coefficient memories through their BIST port, so
    // every coefficient is loaded again as after power-up. The stream clocks start only then,
    // with the rate in place, so that the stream domains leave reset on the edges that follow.
    enter({"exit_configuration_", name});
    start_source();
    configure_ports();
    load_coefficients(0, 31);
    for (int i = 0; i < 4; i++)
      stream_held[i] = release_falls(i) + (!stale && i == 0);
    start_streams();
    wait_cycles(40);

    // STREAM DOMAINS
    exit_armed = 0;
    exit_bound(stale, 1);
    for (int i = 0; i < 4; i++)
      stream_held[i] = 0;
    $fwrite(trace, "R release %0d %0d\n", longint'($realtime * 1000.0), longint'(since_core_edge() * 1000.0));

    axi_write(ADDR_PORT_ENABLE, 32'hF);
    enter({"exit_frames_", name});
    wait_frames(2);
  endtask

  // WATCHDOG
  real limit_us;

  initial begin
    limit_us = 1000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("run stopped at %0.1f us in %s", limit_us, phase);
    $fwrite(trace, "T %0d %s\n", cycle, phase);
    $fclose(trace);
    $finish;
  end

  // SEQUENCE
  string trace_name;

  initial begin
    core_rst_n = 0;
    axi_rst_n = 0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;
    bist_start = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    // At the slow corner a toggle reaches the first synchronizer stage 1.5 ns after its stream
    // edge and the core clock reaches that stage 2.3 ns after its own edge, so an instant in the
    // first 0.8 ns after a core edge is seen one cycle later than without delays. The stream
    // phases keep every instant and stream reset release inside the guard window.
    guard_early = 2.5;
    guard_late = 7.5;
    stream_phase = '{4.2, 5.1, 3.3, 7.5};
    for (int i = 0; i < 4; i++) begin
      stream_rst_n[i] = 0;
      stream_run[i] = 0;
      stream_held[i] = 0;
      void'($value$plusargs($sformatf("stream%0d_phase=%%f", i), stream_phase[i]));
    end
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "trace.txt";
    trace = $fopen(trace_name, "w");
    $fwrite(trace, "H cycle mode axi up_ready awready_wready bvalid_bresp rvalid_rresp_rdata arready");
    for (int i = 0; i < 4; i++)
      $fwrite(trace, " port%0d_valid port%0d_sample port%0d_mask port%0d_n port%0d_cts port%0d_update", i, i, i, i,
              i, i);
    $fwrite(trace, " scan_out bist_done bist_fail\n");
    $fwrite(trace, "G %0d %0d\n", longint'(guard_early * 1000.0), longint'(guard_late * 1000.0));
    $fwrite(trace, "R assert 0 0\n");
    void'($urandom(7));
    make_prototype();

    enter("reset");
    wait_cycles(6);
    release_resets();

    enter("configuration");
    start_source();
    configure_ports();
    load_coefficients(0, 31);
    start_streams();
    wait_cycles(40);
    axi_write(ADDR_PORT_ENABLE, 32'hF);

    enter("frames");
    wait_frames(4);
    axi_write(ADDR_PORT_ENABLE, 32'h0);
    wait_idle();
    source_on = 0;
    wait_cycles(100);

    enter("bist");
    bist_run();

    enter("shift");
    stop_streams();
    scan_shift();

    enter("reset_again");
    wait_cycles(10);
    release_resets();

    enter("configuration_again");
    start_source();
    configure_ports();
    load_coefficients(12, 19);
    start_streams();
    wait_cycles(40);
    axi_write(ADDR_PORT_ENABLE, 32'hF);

    enter("frames_again");
    wait_frames(4);

    scan_exit(1);
    scan_exit(0);

    enter("end");
    for (int i = 0; i < 4; i++)
      $display("port %0d: %0d frames, %0d with samples", i, frames[i], nonzero_frames[i]);
    $fwrite(trace, "E %0d\n", cycle);
    $fclose(trace);
    $finish;
  end

endmodule
