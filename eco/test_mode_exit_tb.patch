--- a/asrc_tb.sv
+++ b/asrc_tb.sv
@@ -556,10 +556,12 @@
   // CORE RESET TRACKING
   longint core_low_start;
   longint core_last_low;
+  longint exit_cycle;                  // core edges before the last fall of test_mode
 
   initial begin
     core_low_start = -100;
     core_last_low = -100;
+    exit_cycle = -100;
   end
 
   always @(posedge core_clk) begin
@@ -570,6 +572,18 @@
     end
   end
 
+  // AXI CLOCK BEHIND ITS TEST-MODE MUX
+  // A fall of test_mode while axi_clk is high and core_clk low gives the domain a short
+  // rising edge, which is counted like any other.
+  logic axi_domain_clock;
+  int   axi_domain_edges;
+
+  assign axi_domain_clock = test_mode ? core_clk : axi_clk;
+
+  initial axi_domain_edges = 0;
+  always @(posedge axi_domain_clock)
+    axi_domain_edges++;
+
   // Outputs are judged only once the core reset has acted.
   bit reset_applied;
 
@@ -579,10 +593,13 @@
       reset_applied = 1;
 
   // Edges at which the synchronized core reset is certainly applied. In test mode the pin
-  // drives the resets, so the state after each edge that samples it low is reset.
+  // drives the resets, so the state after each edge that samples it low is reset. The first
+  // 2 edges after test_mode falls are in reset too, whatever the pin.
   function automatic bit core_domain_in_reset();
     if (test_mode)
       return (cyc - core_last_low <= 1) && (cyc - core_low_start >= 1);
+    if (cyc - exit_cycle >= 0 && cyc - exit_cycle < 2)
+      return 1;
     return (cyc - core_last_low <= 2) && (cyc - core_low_start >= 2);
   endfunction
 
@@ -705,6 +722,7 @@
   } instant_t;
 
   instant_t    pending [4][$];
+  bit          model_hold [4];       // accumulator held at 0 with the stream pin high
   int          stream_q [4];
   logic [31:0] stream_acc [4];
   bit          toggle [4];
@@ -721,7 +739,7 @@
       logic [32:0] sum;
       instant_t    instant;
       longint      edge_index;
-      if (!stream_rst_n[i]) begin
+      if (!stream_rst_n[i] || model_hold[i]) begin
         stream_q[i] = 0;
         stream_acc[i] = 0;
         toggle[i] = 0;
@@ -1647,6 +1665,7 @@
     for (int i = 0; i < 4; i++) begin
       stream_rst_n[i] = 0;
       stream_release[i] = 0;
+      model_hold[i] = 0;
       stream_period_ps[i] = 0;
       stream_phase_ps[i] = 317 * i;
       rate_inc[i] = 0;
@@ -1984,9 +2003,10 @@
     end
   endtask
 
-  // Test mode with scan_en low, then the return to functional mode and BIST runs with faults.
-  // In test mode the axi_clk and stream clock pins stop, so the AXI and stream domains can only
-  // run on the core clock.
+  // Test mode with scan_en low, then the return to functional mode, BIST runs with faults and
+  // two exits from test mode after a scan shift. In the first test mode the axi_clk and stream
+  // clock pins stop, so the AXI and stream domains can only run on the core clock. They keep
+  // running through the scan shifts, so that their muxes can make a short edge at the exit.
   task automatic test_tester();
     logic [31:0] data;
     logic [1:0]  resp;
@@ -1999,7 +2019,7 @@
     int          start [4];
     int          offset [4];
     int          held [4];
-    watchdog_us = 2500.0;
+    watchdog_us = 3000.0;
     for (int i = 0; i < 4; i++) begin
       functional_period[i] = stream_period_ps[i];
       functional_inc[i] = rate_inc[i];
@@ -2140,6 +2160,188 @@
     set_enable(4'h0, RESP_OKAY);
     wait_idle(4'hF);
     memory_fault_rounds();
+
+    // TEST-MODE EXIT AFTER SCAN
+    set_enable(4'hF, RESP_OKAY);
+    scan_exit(1);
+    scan_exit(0);
+  endtask
+
+  // A scan shift through the scan pins on the core clock, then test_mode falls with every
+  // reset pin high, and each domain must be held in reset for 2 to EXIT_EDGES_MAX edges of its
+  // clock and come up as after power-up. The chains are stitched in the layout, so in RTL the
+  // synchronizer stages take their ones from the reset pins held high through the shift, and
+  // their zeros from the pins held low at the end of test mode and raised just before
+  // test_mode falls, with no clock edge between.
+  localparam int  EXIT_EDGES_MAX = 3;
+  localparam int  SHIFT_CYCLES = 1500;      // longest chain 1,492 flops
+  localparam real SHIFT_PERIOD_NS = 40.0;
+
+  task automatic scan_exit(bit stale_one);
+    real    functional_period;
+    longint axi_base;
+    int     core_held;
+    int     axi_held;
+    bit     short_stream;
+    logic [31:0] reset_value;
+    logic [31:0] defined;
+    bit          writable;
+
+    // STALE STATE
+    // Port 3 holds a frame, the others run, and the source stops.
+    ready_mode[3] = 2;
+    wait_frames(3, 1);
+    source_on = 0;
+    while (presenting)
+      @(posedge core_clk);
+    wait_cycles(4);
+    if (port_valid[3] !== 1'b1)
+      fail("port 3: no frame waiting before test mode");
+
+    // SHIFT
+    // Outputs are not judged until the exit's reset has acted.
+    reset_applied = 0;
+    functional_period = core_period;
+    @(negedge core_clk);
+    test_mode = 1;
+    scan_en = 1;
+    core_period = SHIFT_PERIOD_NS;
+    repeat (SHIFT_CYCLES) begin
+      scan_in = stale_one ? '1 : '0;
+      @(negedge core_clk);
+    end
+    scan_en = 0;
+    scan_in = '0;
+    core_period = functional_period;
+    wait_cycles(2);
+    if (!stale_one) begin
+      tester_edge();
+      core_rst_n = 0;
+      axi_rst_n = 0;
+      for (int i = 0; i < 4; i++)
+        stream_rst_n[i] = 0;
+      wait_cycles(3);
+    end
+
+    // EXIT
+    // With stale ones, test_mode falls in the high phase of core_clk just after axi_clk rose.
+    // No mux makes an edge then, and core_live is high before the AXI domain's second edge,
+    // which keeps the core domain out of the AXI count. With stale zeros it falls in the low
+    // phase while axi_clk and port 0's stream clock are high, so that both muxes make a short
+    // edge.
+    do begin
+      if (stale_one)
+        @(posedge core_clk);
+      else
+        @(negedge core_clk);
+      #0.5;
+    end while (stale_one ? !axi_clk : !(axi_clk && stream_clk[0]));
+    core_rst_n = 1;
+    axi_rst_n = 1;
+    for (int i = 0; i < 4; i++)
+      stream_rst_n[i] = 1;
+    #0.1;
+    short_stream = stream_clk[0] === 1'b1 && core_clk === 1'b0;
+    if (axi_clk !== 1'b1 || core_clk !== stale_one || short_stream == stale_one)
+      fail($sformatf("test_mode fell with axi_clk %b, stream0_clk %b and core_clk %b", axi_clk, stream_clk[0],
+                     core_clk));
+    test_mode = 0;
+    exit_cycle = cyc;
+    axi_base = axi_domain_edges;
+    for (int i = 0; i < 4; i++) begin
+      pending[i].delete();
+      model_hold[i] = 1;
+      blank_from[i] = cyc - 2;
+      blank_to[i] = cyc + 100000;
+      enabled_before[i] = enabled[i];
+      enabled[i] = 0;
+      enable_edge[i] = cyc;
+      n_value[i] = N_RESET;
+      n_before[i] = N_RESET;
+      ready_mode[i] = 0;
+      tracker[i].reset();
+      fill_clear(i);
+      reset_port_stats(i);
+    end
+    history.clear();
+    coef_ctrl = 6'h0F;
+
+    // EDGES IN RESET
+    // The core domain sets up_ready on its first edge out of reset, and the AXI domain raises
+    // arready for a waiting read on its first edge with both domains out of reset. The
+    // partitions' domains show their reset only in cleared outputs and in the traffic below.
+    fork
+      begin
+        #0.5;
+        if (up_ready !== 1'b0)
+          fail("up_ready high after test_mode fell");
+        for (int i = 0; i < 4; i++)
+          if (port_valid[i] !== 1'b0 || port_sample[i] !== '0 || port_mask[i] !== '0 || port_n[i] !== '0 ||
+              port_cts[i] !== '0 || port_update[i] !== 1'b0)
+            fail($sformatf("port %0d: output not cleared after test_mode fell", i));
+        do begin
+          @(posedge core_clk);
+          #0.5;
+        end while (up_ready !== 1'b1 && cyc - exit_cycle < 8);
+        core_held = int'(cyc - exit_cycle) - 1;
+      end
+      begin
+        do begin
+          @(posedge axi_domain_clock);
+          #0.5;
+        end while (s_axi_arready !== 1'b1 && axi_domain_edges - axi_base < 8);
+        axi_held = int'(axi_domain_edges - axi_base) - 1;
+      end
+      read_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, RESP_OKAY);
+    join
+    note($sformatf("test-mode exit with stages at %0d: core reset for %0d edges, AXI reset for %0d edges", stale_one,
+                   core_held, axi_held));
+    if (core_held < 2 || core_held > EXIT_EDGES_MAX)
+      fail($sformatf("core domain in reset for %0d edges after test_mode fell, expected 2 to %0d", core_held,
+                     EXIT_EDGES_MAX));
+    if (axi_held < 2 || axi_held > EXIT_EDGES_MAX)
+      fail($sformatf("AXI domain in reset for %0d edges after test_mode fell, expected 2 to %0d", axi_held,
+                     EXIT_EDGES_MAX));
+
+    // AS AFTER POWER-UP
+    for (int addr = 0; addr < 'h500; addr += 4) begin
+      if (!reg_info(16'(addr), reset_value, defined, writable))
+        continue;
+      if (addr == ADDR_PORT_STATUS)
+        read_expect(16'(addr), 32'hFFF, 32'h00F, RESP_OKAY);
+      else
+        read_expect(16'(addr), defined, reset_value, RESP_OKAY);
+    end
+    for (int i = 0; i < 4; i++)
+      if (port_valid[i] !== 1'b0 || port_sample[i] !== '0 || port_n[i] !== '0 || port_cts[i] !== '0)
+        fail($sformatf("port %0d: output changed before the port was enabled", i));
+
+    // The stream domains count from 0 at the rate 0 until RATE_INC is written, and the bench's
+    // accumulators start from 0 with the rate. The rate reaches the stream domain some 34 ns
+    // after the write's handshake, so the bench starts 20 ns after it, which puts the start
+    // within the bench's hypotheses at every stream period.
+    source_start = cyc + 40;
+    source_next = 0;
+    source_on = 1;
+    for (int i = 0; i < 4; i++)
+      fork
+        write_expect(port_reg(i, OFFSET_RATE_INC), rate_inc[i], RESP_OKAY);
+        begin
+          do
+            @(posedge axi_bus_clk);
+          while (!(s_axi_awvalid && s_axi_awready));
+          #20.0;
+          model_hold[i] = 0;
+          blank_to[i] = cyc + 12;
+        end
+      join
+    for (int i = 0; i < 4; i++)
+      program_port(i);
+    set_coef_ctrl(6'h0F);
+    load_filter(0);
+    set_enable(4'hF, RESP_OKAY);
+    wait_valid_all(4);
+    check_latency(4'hF);
   endtask
 
   // RESETS
