  // RESULTS
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("MISMATCH %0t: %s", $time, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  // CLOCKS
  // The AXI clock is the core clock divided by 2, with rising edges aligned.
  longint cycle;

  initial begin
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1;
      axi_clk = !axi_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 0;
    end
  end

  initial cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  for (genvar i = 0; i < 4; i++) begin : g_stream_clock
    initial begin
      stream_clk[i] = 0;
      #(1.7 * (i + 1));
      forever begin
        #(STREAM_PERIOD[i] / 2.0);
        stream_clk[i] = !stream_clk[i];
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // TEST AND AXI PINS AT START
  task automatic idle_test_and_axi_pins();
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
  endtask

  // RESET RELEASE
  // The core and AXI resets rise together at a falling core edge after 6 core cycles, and
  // each stream reset at a falling edge of its own clock, port by port.
  task automatic release_core_and_axi_resets();
    wait_cycles(6);
    @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
  endtask

  task automatic release_stream_resets();
    for (int i = 0; i < 4; i++) begin
      @(negedge stream_clk[i]);
      stream_rst_n[i] = 1;
    end
  endtask
