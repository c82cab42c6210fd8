// The N/CTS generator against a copy whose stream toggle ignores the stream reset.
module stream_toggle (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        stream_clk,           // moved onto core_clk by the proof script
  input  logic        stream_edge,
  input  logic        stream_rst_n,
  input  logic        enable,
  input  logic        clear,
  input  logic [31:0] rate_inc,
  input  logic [19:0] n_value,
  input  logic        accept,
  input  logic [31:0] stamp_capture
);

  // OUTPUTS OF BOTH COPIES
  logic        instant [2];
  logic        stream_running [2];
  logic        stamp_read [2];
  logic        stamp_write [2];
  logic [7:0]  stamp_address [2];
  logic [31:0] stamp_data [2];
  logic        busy [2];
  logic        fill_clear [2];
  logic [19:0] cts [2];
  logic [19:0] frame_n [2];
  logic [19:0] frame_cts [2];
  logic        frame_full [2];

  // The time-stamp memory answers both copies with one free word. Until the first output
  // differs, both copies have given the memory the same accesses, so it would answer them
  // alike.
  asrc_ncts original (
    .core_clk, .core_rst_n, .stream_clk, .stream_rst_n, .scan_en (1'b0), .enable, .clear,
    .rate_inc, .n_value, .instant (instant[0]), .accept, .stream_running (stream_running[0]),
    .stamp_read (stamp_read[0]), .stamp_write (stamp_write[0]),
    .stamp_address (stamp_address[0]), .stamp_data (stamp_data[0]), .stamp_capture,
    .busy (busy[0]), .fill_clear (fill_clear[0]), .cts (cts[0]), .frame_n (frame_n[0]),
    .frame_cts (frame_cts[0]), .frame_full (frame_full[0])
  );

  asrc_ncts_mutant mutant (
    .core_clk, .core_rst_n, .stream_clk, .stream_rst_n, .scan_en (1'b0), .enable, .clear,
    .rate_inc, .n_value, .instant (instant[1]), .accept, .stream_running (stream_running[1]),
    .stamp_read (stamp_read[1]), .stamp_write (stamp_write[1]),
    .stamp_address (stamp_address[1]), .stamp_data (stamp_data[1]), .stamp_capture,
    .busy (busy[1]), .fill_clear (fill_clear[1]), .cts (cts[1]), .frame_n (frame_n[1]),
    .frame_cts (frame_cts[1]), .frame_full (frame_full[1])
  );

  // STREAM CLOCK
  // The stream registers load at the core edges that stream_edge marks, so a stream edge
  // comes at most once per core cycle, as a stream clock of at most 75 MHz against the core's
  // 115.2 MHz does. A stream reset then holds each level for whole core cycles, because the
  // partition's reset synchronizer keeps it low until the second stream edge after the pin
  // rises.

  // EQUAL OUTPUTS
  // Both copies start from zeros, the reset value of every register, and are compared in
  // every cycle.
  always_comb begin
    equal_instant: assert (instant[0] == instant[1]);
    equal_stream_running: assert (stream_running[0] == stream_running[1]);
    equal_stamp_read: assert (stamp_read[0] == stamp_read[1]);
    equal_stamp_write: assert (stamp_write[0] == stamp_write[1]);
    equal_stamp_address: assert (stamp_address[0] == stamp_address[1]);
    equal_stamp_data: assert (stamp_data[0] == stamp_data[1]);
    equal_busy: assert (busy[0] == busy[1]);
    equal_fill_clear: assert (fill_clear[0] == fill_clear[1]);
    equal_cts: assert (cts[0] == cts[1]);
    equal_frame_n: assert (frame_n[0] == frame_n[1]);
    equal_frame_cts: assert (frame_cts[0] == frame_cts[1]);
    equal_frame_full: assert (frame_full[0] == frame_full[1]);
  end

endmodule
