// Scan shift through every chain of a netlist, printing what goes in and comes out.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 3;
`endif
  localparam real HALF_PERIOD = 20.0;  // core_clk at 25 MHz in shift mode

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] seen;
  int                cycles;

  // DESIGN IN SHIFT MODE
  // Resets are held released and the stream clocks low, as the shift constraints have them.
  // Every other input is left open.
`ifdef SCAN_TOP
  asrc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .axi_clk       (1'b0),
    .axi_rst_n     (1'b1),
    .stream0_clk   (1'b0),
    .stream0_rst_n (1'b1),
    .stream1_clk   (1'b0),
    .stream1_rst_n (1'b1),
    .stream2_clk   (1'b0),
    .stream2_rst_n (1'b1),
    .stream3_clk   (1'b0),
    .stream3_rst_n (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  asrc_port dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .stream_clk   (1'b0),
    .stream_rst_n (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  always #(HALF_PERIOD) core_clk = ~core_clk;

  // SHIFT
  // Each falling edge samples the outputs and then applies the next random input bits, so
  // a chain of N flops shows a bit N lines after the line that puts it in.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT FAIL no +cycles given");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      seen = scan_out;
      scan_in = CHAINS'($urandom);
      $display("SHIFT %0d %b %b", cycle, scan_in, seen);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
