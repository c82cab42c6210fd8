--- a/asrc_delay_tb.sv
+++ b/asrc_delay_tb.sv
@@ -216,6 +216,7 @@
   // on the first falling edge, from the second on, that lies inside the guard window of a core
   // cycle. Each port's sample instants then fall at the same stream edges of every start.
   real     stream_phase [4];
+  int      stream_held [4];          // periods that the clock stays low after its start
   bit      stream_run [4];
   event    stream_start [4];
   realtime stream_edge [4];
@@ -229,7 +230,7 @@
       forever begin
         @(stream_start[i]);
         @(posedge core_clk);
-        #(stream_phase[i]);
+        #(stream_phase[i] + stream_held[i] * (STREAM_HIGH + STREAM_LOW));
         falls = 0;
         while (stream_run[i]) begin
           stream_clk[i] = 1;
@@ -281,10 +282,17 @@
     return found;
   endfunction
 
+`ifdef ON_RTL
+  always @(dut.u_port0.u_ncts.stream_toggle) crossing(0);
+  always @(dut.u_port1.u_ncts.stream_toggle) crossing(1);
+  always @(dut.u_port2.u_ncts.stream_toggle) crossing(2);
+  always @(dut.u_port3.u_ncts.stream_toggle) crossing(3);
+`else
   always @(dut.u_port0.\u_ncts.stream_toggle ) crossing(0);
   always @(dut.u_port1.\u_ncts.stream_toggle ) crossing(1);
   always @(dut.u_port2.\u_ncts.stream_toggle ) crossing(2);
   always @(dut.u_port3.\u_ncts.stream_toggle ) crossing(3);
+`endif
 
   task automatic start_streams();
     for (int i = 0; i < 4; i++) begin
@@ -528,11 +536,276 @@
     $display("BIST status 0x%0h, fail flags 0x%05h, bist_fail %b", status[3:0], flags[19:0], bist_fail);
   endtask
 
+  // TEST-MODE EXIT PROBES
+  // Each domain's reset is taken at the test-mode mux that drives its resets, and its clock at
+  // the tree leaf of its synchronizer, where the domain's registers see it. The routed
+  // netlists of both releases keep these nets under the names below.
+  localparam int  EXIT_DOMAINS      = 10;
+  localparam int  EXIT_EDGES_MIN    = 2;
+  localparam int  EXIT_EDGES_MAX    = 3;
+  localparam int  EXIT_SHIFT_CYCLES = 1500;   // longest chain 1,492 flops
+  localparam real EXIT_RESTART      = 10.0;   // fall of test_mode to the core clock's restart
+
+  logic       exit_reset [EXIT_DOMAINS];
+  logic       exit_clock [EXIT_DOMAINS];
+  logic [1:0] exit_stages [EXIT_DOMAINS];
+
+`define EXIT_DOMAIN(index, reset, clock, stage1, stage2) \
+  assign exit_reset[index] = reset; \
+  assign exit_clock[index] = clock; \
+  assign exit_stages[index] = {stage1, stage2};
+
+`ifdef ON_RTL
+`define EXIT_SYNC(index, sync) `EXIT_DOMAIN(index, sync.rst_n_out, sync.clk, sync.stage1, sync.stage2)
+  `EXIT_SYNC(0, dut.u_port0.u_core_reset)
+  `EXIT_SYNC(1, dut.u_port0.u_stream_reset)
+  `EXIT_SYNC(2, dut.u_port1.u_core_reset)
+  `EXIT_SYNC(3, dut.u_port1.u_stream_reset)
+  `EXIT_SYNC(4, dut.u_port2.u_core_reset)
+  `EXIT_SYNC(5, dut.u_port2.u_stream_reset)
+  `EXIT_SYNC(6, dut.u_port3.u_core_reset)
+  `EXIT_SYNC(7, dut.u_port3.u_stream_reset)
+  `EXIT_SYNC(8, dut.u_core_reset_sync)
+  `EXIT_SYNC(9, dut.u_axi_reset_sync)
+`else
+`define EXIT_PORT(index, port) \
+  `EXIT_DOMAIN(index, port._0816_, port.clknet_leaf_107_core_clk, port.\u_core_reset.stage1 , port._0511_) \
+  `EXIT_DOMAIN(index + 1, port.\u_ncts._1600_ , port.clknet_leaf_11__0727_, port.\u_stream_reset.stage1 , port._0523_)
+  `EXIT_PORT(0, dut.u_port0)
+  `EXIT_PORT(2, dut.u_port1)
+  `EXIT_PORT(4, dut.u_port2)
+  `EXIT_PORT(6, dut.u_port3)
+  `EXIT_DOMAIN(8, dut._2550_, dut.clknet_leaf_243_core_clk, dut.\u_core_reset_sync.stage1 , dut._2254_)
+  `EXIT_DOMAIN(9, dut.\u_regs._0072_ , dut.clknet_leaf_83__2549_, dut.\u_axi_reset_sync.stage1 , dut._2291_)
+`endif
+
+  function automatic string exit_domain_name(int domain);
+    if (domain == 8)
+      return "top core";
+    if (domain == 9)
+      return "top AXI";
+    return $sformatf("u_port%0d %s", domain / 2, domain % 2 ? "stream" : "core");
+  endfunction
+
+  // EDGES IN RESET
+  // Every rising edge of a domain's clock after test_mode falls is counted until the domain's
+  // reset, once asserted, is released.
+  bit      exit_armed;
+  int      exit_edges [EXIT_DOMAINS];
+  bit      exit_asserted [EXIT_DOMAINS];
+  bit      exit_released [EXIT_DOMAINS];
+  realtime exit_first_edge [EXIT_DOMAINS];
+  realtime exit_fall;
+  int      exit_failures;
+
+  initial begin
+    exit_armed = 0;
+    exit_failures = 0;
+  end
+
+  for (genvar domain = 0; domain < EXIT_DOMAINS; domain++) begin : g_exit
+    always @(posedge exit_clock[domain])
+      if (exit_armed && !exit_released[domain] && exit_reset[domain] !== 1'b1) begin
+        if (exit_edges[domain] == 0)
+          exit_first_edge[domain] = $realtime - exit_fall;
+        exit_edges[domain]++;
+      end
+
+    always @(exit_reset[domain])
+      if (exit_armed && exit_reset[domain] === 1'b0)
+        exit_asserted[domain] = 1;
+      else if (exit_armed && exit_asserted[domain] && exit_reset[domain] === 1'b1)
+        exit_released[domain] = 1;
+  end
+
+  function automatic void exit_fail(string message);
+    exit_failures++;
+    $display("EXIT FAIL %s", message);
+  endfunction
+
+  // The domains of one kind are judged together, and a failure ends the run, because a domain
+  // that left reset with stale state may never answer again.
+  task automatic exit_bound(bit stale, bit stream);
+    int held;
+    for (int domain = 0; domain < EXIT_DOMAINS; domain++) begin
+      if ((domain < 8 && domain % 2 == 1) != stream)
+        continue;
+      held = exit_asserted[domain] ? exit_edges[domain] : 0;
+      $display("EXIT stages %0d, %s: reset for %0d edges, first %0.3f ns after the fall%s", stale,
+               exit_domain_name(domain), held, exit_first_edge[domain],
+               !exit_asserted[domain] ? ", never asserted" : !exit_released[domain] ? ", never released" : "");
+      if (!exit_asserted[domain] || !exit_released[domain] || held < EXIT_EDGES_MIN || held > EXIT_EDGES_MAX)
+        exit_fail($sformatf("stages %0d, %s: reset for %0d edges after test_mode fell, expected %0d to %0d", stale,
+                            exit_domain_name(domain), held, EXIT_EDGES_MIN, EXIT_EDGES_MAX));
+      if (!stale && (domain == 1 || domain == 9) && !(exit_first_edge[domain] < EXIT_RESTART))
+        exit_fail($sformatf("stages 0, %s: no short edge at the fall", exit_domain_name(domain)));
+    end
+    if (exit_failures) begin
+      $display("EXIT run stopped after %0d failures", exit_failures);
+      $fwrite(trace, "T %0d %s\n", cycle, phase);
+      $fclose(trace);
+      $finish;
+    end
+  endtask
+
+  task automatic set_reset_pins(logic level);
+    core_rst_n = level;
+    axi_rst_n = level;
+    for (int i = 0; i < 4; i++)
+      stream_rst_n[i] = level;
+  endtask
+
+  // After power-up a stream domain runs from the third rising edge after the fall that
+  // releases its pin, and after an exit from the third edge of its clock, or from the second
+  // after a short edge. In an exit its clock stays low for the difference, so that its
+  // instants keep their place in the core cycle.
+  function automatic int release_falls(int i);
+    real since;
+    for (int falls = 2; falls < 64; falls++) begin
+      since = stream_phase[i] + STREAM_HIGH + (falls - 1) * (STREAM_HIGH + STREAM_LOW);
+      since -= CORE_PERIOD * $floor(since / CORE_PERIOD);
+      if (since >= guard_early && since <= guard_late)
+        return falls;
+    end
+    return 0;
+  endfunction
+
+  // TEST-MODE EXIT
+  // A shift of ones or zeros through every chain leaves each synchronizer's stages at that
+  // value, and test_mode then falls with every reset pin high and the core clock stopped low.
+  // The chains are not stitched in RTL, so there the stages take their zeros from the reset
+  // pins in capture cycles, and the pins rise with the clock stopped just before the fall.
+  task automatic scan_exit(bit stale);
+    string       name;
+    logic [31:0] data;
+    logic [31:0] reset_value;
+    logic [31:0] defined;
+    bit          writable;
+    name = $sformatf("%0d", stale);
+
+    // QUIET PORTS
+    axi_write(ADDR_PORT_ENABLE, 32'h0);
+    wait_idle();
+    source_on = 0;
+    wait_cycles(100);
+    stop_streams();
+
+    // SHIFT
+    enter({"exit_shift_", name});
+    stop_clocks();
+    #5;
+    test_mode = 1;
+    #5;
+    scan_en = 1;
+    scan_in = stale ? '1 : '0;
+    #5;
+    core_period = SHIFT_PERIOD;
+    clock_stop = 0;
+    repeat (EXIT_SHIFT_CYCLES)
+      @(posedge core_clk);
+    stop_clocks();
+    #5;
+    scan_en = 0;
+    scan_in = '0;
+`ifdef ON_RTL
+    if (!stale) begin
+      #5;
+      set_reset_pins(0);
+      #5;
+      clock_stop = 0;
+      wait_cycles(3);
+      stop_clocks();
+      #5;
+      set_reset_pins(1);
+    end
+`endif
+
+    // FALL OF TEST_MODE
+    // With stages at 0, axi_clk and stream 0's clock are high at the fall, so that their muxes
+    // give the AXI domain and port 0's stream domain a short rising edge.
+    #5;
+    if (!stale) begin
+      axi_clk = 1;
+      stream_clk[0] = 1;
+    end
+    #5;
+    for (int domain = 0; domain < EXIT_DOMAINS; domain++) begin
+      if (exit_stages[domain] !== {stale, stale})
+        exit_fail($sformatf("stages %0d, %s: stages %b before test_mode fell", stale, exit_domain_name(domain),
+                            exit_stages[domain]));
+      exit_edges[domain] = 0;
+      exit_asserted[domain] = 0;
+      exit_released[domain] = 0;
+      exit_first_edge[domain] = 0.0;
+    end
+    enter({"exit_", name});
+    $fwrite(trace, "R assert %0d %0d\n", longint'($realtime * 1000.0), longint'(since_core_edge() * 1000.0));
+    exit_fall = $realtime;
+    exit_armed = 1;
+    test_mode = 0;
+    #(EXIT_RESTART - 4.0);
+    stream_clk[0] = 0;
+    #4.0;
+    core_period = CORE_PERIOD;
+    clock_stop = 0;
+
+    // AS AFTER POWER-UP
+    // The outputs are cleared before the first core edge, and every register reads its reset
+    // value once the core and AXI domains are out of reset.
+    wait_cycles(1);
+    if (up_ready !== 1'b0)
+      exit_fail($sformatf("stages %0d: up_ready %b after test_mode fell", stale, up_ready));
+    for (int i = 0; i < 4; i++)
+      if (port_valid[i] !== 1'b0 || port_sample[i] !== '0 || port_mask[i] !== '0 || port_n[i] !== '0 ||
+          port_cts[i] !== '0 || port_update[i] !== 1'b0)
+        exit_fail($sformatf("stages %0d: port %0d outputs not cleared after test_mode fell", stale, i));
+    wait_cycles(5);
+    exit_bound(stale, 0);
+
+    // REGISTERS
+    for (int addr = 0; addr < 'h500; addr += 4) begin
+      if (!reg_info(16'(addr), reset_value, defined, writable))
+        continue;
+      if (addr == ADDR_PORT_STATUS) begin
+        defined = 32'hFFF;
+        reset_value = 32'h00F;
+      end
+      axi_read(16'(addr), data);
+      if ((data & defined) !== (reset_value & defined))
+        exit_fail($sformatf("stages %0d: register 0x%04h reads 0x%08h, reset value 0x%08h", stale, addr, data,
+                            reset_value));
+    end
+
+    // CONFIGURATION
+    // The shift with ones writes into the coefficient memories through their BIST port, so
+    // every coefficient is loaded again as after power-up. The stream clocks start only then,
+    // with the rate in place, so that the stream domains leave reset on the edges that follow.
+    enter({"exit_configuration_", name});
+    start_source();
+    configure_ports();
+    load_coefficients(0, 31);
+    for (int i = 0; i < 4; i++)
+      stream_held[i] = release_falls(i) + (!stale && i == 0);
+    start_streams();
+    wait_cycles(40);
+
+    // STREAM DOMAINS
+    exit_armed = 0;
+    exit_bound(stale, 1);
+    for (int i = 0; i < 4; i++)
+      stream_held[i] = 0;
+    $fwrite(trace, "R release %0d %0d\n", longint'($realtime * 1000.0), longint'(since_core_edge() * 1000.0));
+
+    axi_write(ADDR_PORT_ENABLE, 32'hF);
+    enter({"exit_frames_", name});
+    wait_frames(2);
+  endtask
+
   // WATCHDOG
   real limit_us;
 
   initial begin
-    limit_us = 600.0;
+    limit_us = 1000.0;
     void'($value$plusargs("limit_us=%f", limit_us));
     #(limit_us * 1000.0);
     $display("run stopped at %0.1f us in %s", limit_us, phase);
@@ -570,6 +843,7 @@
     for (int i = 0; i < 4; i++) begin
       stream_rst_n[i] = 0;
       stream_run[i] = 0;
+      stream_held[i] = 0;
       void'($value$plusargs($sformatf("stream%0d_phase=%%f", i), stream_phase[i]));
     end
     if (!$value$plusargs("trace=%s", trace_name))
@@ -626,6 +900,9 @@
     enter("frames_again");
     wait_frames(4);
 
+    scan_exit(1);
+    scan_exit(0);
+
     enter("end");
     for (int i = 0; i < 4; i++)
       $display("port %0d: %0d frames, %0d with samples", i, frames[i], nonzero_frames[i]);
