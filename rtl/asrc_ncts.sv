// N/CTS generator with the stream-clock domain and the sample instant crossing.
module asrc_ncts (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        stream_clk,
  input  logic        stream_rst_n,         // synchronized in the stream domain
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear,                // BIST run
  input  logic [31:0] rate_inc,             // static while the port is enabled
  input  logic [19:0] n_value,

  // SAMPLE INSTANTS
  output logic        instant,              // a used instant, for one cycle
  input  logic        accept,               // the instant starts a filter pass
  output logic        stream_running,       // stream reset released, in the core domain

  // TIME-STAMP MEMORY
  output logic        stamp_read,
  output logic        stamp_write,
  output logic [7:0]  stamp_address,
  output logic [31:0] stamp_data,
  input  logic [31:0] stamp_capture,

  // CTS
  output logic        busy,
  output logic        fill_clear,
  output logic [19:0] cts,
  output logic [19:0] frame_n,
  output logic [19:0] frame_cts,
  output logic        frame_full
);

  // STREAM DOMAIN
  logic [32:0] phase_sum;
  logic [31:0] phase_accumulator;
  logic [31:0] stream_count;                // s
  logic [31:0] stream_stamp;
  logic        stream_toggle;
  logic [31:0] stream_rate_inc;

  // RATE_INC is static while the port is enabled, so the stream domain samples the core
  // register without a handshake. The local copy keeps the long wire from the north pins
  // out of the accumulator's add.
  assign phase_sum = {1'b0, phase_accumulator} + {1'b0, stream_rate_inc};

  always_ff @(posedge stream_clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      phase_accumulator <= '0;
      stream_count <= '0;
      stream_rate_inc <= '0;
    end else begin
      stream_rate_inc <= rate_inc;
      phase_accumulator <= phase_sum[31:0];
      stream_count <= stream_count + 1'b1;
    end
  end

  // The stamp and the toggle load on the carry, behind a gate of the stream clock. The carry
  // is a 32-bit add, which is short against the stream period.
  logic stream_stamp_load;
  logic stream_stamp_clk;

  assign stream_stamp_load = phase_sum[32];

  asrc_clock_gate u_stream_stamp_gate (
    .clk         (stream_clk),
    .enable      (stream_stamp_load || !stream_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stream_stamp_clk)
  );

  always_ff @(posedge stream_stamp_clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      stream_stamp <= '0;
      stream_toggle <= 1'b0;
    end else begin
      stream_stamp <= stream_count;
      stream_toggle <= !stream_toggle;
    end
  end

  // CROSSING
  logic toggle_seen;

  asrc_sync u_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (stream_toggle),
    .q     (toggle_seen)
  );

  asrc_sync u_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (stream_rst_n),
    .q     (stream_running)
  );

  // EDGE DETECTOR
  // The edge is registered once more and then qualified with the synchronized stream reset
  // again, because the toggle and the reset pass separate synchronizers and may resolve one
  // cycle apart when the stream reset clears the toggle.
  logic       toggle_last;
  logic       toggle_edge;
  logic [1:0] settle;
  logic       settling;
  logic       raised;

  assign settling = !stream_running || settle != 2'd3;
  assign raised = toggle_edge && stream_running;
  assign instant = raised && enable;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_last <= 1'b0;
      toggle_edge <= 1'b0;
      settle <= '0;
    end else begin
      toggle_last <= toggle_seen;
      toggle_edge <= toggle_seen != toggle_last && !settling;
      if (!stream_running) begin
        settle <= '0;
      end else if (settle != 2'd3) begin
        settle <= settle + 1'b1;
      end
    end
  end

  // FILL CLEAR
  logic enable_last;

  assign fill_clear = !stream_running || (enable && !enable_last) || clear;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_last <= 1'b0;
    end else begin
      enable_last <= enable;
    end
  end

  // STAMP RING
  // u_stamp is read for s(k-256) one cycle and written with s(k) at the same address the next,
  // because a single port cannot do both in one cycle.
  logic [8:0] fill;                         // fc
  logic       stamp_data_load;
  logic       stamp_data_clk;
  logic       fill_load;
  logic       fill_clk;

  assign stamp_data_load = instant;
  assign fill_load = fill_clear || stamp_write;

  asrc_clock_gate u_stamp_data_gate (
    .clk         (core_clk),
    .enable      (stamp_data_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stamp_data_clk)
  );

  asrc_clock_gate u_fill_gate (
    .clk         (core_clk),
    .enable      (fill_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stamp_read <= 1'b0;
      stamp_write <= 1'b0;
    end else begin
      stamp_read <= instant;
      stamp_write <= stamp_read && !fill_clear;
    end
  end

  always_ff @(posedge stamp_data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stamp_data <= '0;
    end else begin
      stamp_data <= stream_stamp;
    end
  end

  // The fill count saturates at 256 by adding 0 there.
  always_ff @(posedge fill_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stamp_address <= '0;
      fill <= '0;
    end else begin
      if (fill_clear) begin
        stamp_address <= '0;
      end else begin
        stamp_address <= stamp_address + 1'b1;
      end

      if (fill_clear) begin
        fill <= '0;
      end else begin
        fill <= fill + 9'(!fill[8]);
      end
    end
  end

  // CTS ARITHMETIC
  // q = d N + rem is formed four bits of N per cycle, least significant first, starting from
  // rem. N is rotated by four bits each step and is whole again after the fifth.
  logic [3:0]  step;                        // 1 read, 2 write, 3 d, 4 to 8 multiply, 9 result
  logic        full_work;
  logic        accept_work;
  logic [19:0] n_work;
  logic [31:0] difference;                  // d
  logic [32:0] product_high;
  logic [19:0] product_low;
  logic [11:0] remainder;                   // rem
  logic [36:0] partial_sum;
  logic [19:0] cts_next;
  logic        multiply;
  logic        subtract;

  assign busy = step != 4'd0;
  assign multiply = step >= 4'd4 && step <= 4'd8;
  assign subtract = step == 4'd3;
  assign partial_sum = 37'(product_high) + difference * n_work[3:0];
  assign cts_next = product_high[32:12] != 21'd0 ? 20'hfffff
                                                   : {product_high[11:0], product_low[19:12]};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step <= '0;
      full_work <= 1'b0;
      accept_work <= 1'b0;
    end else begin
      if (instant) begin
        step <= 4'd1;
        full_work <= fill[8] && !fill_clear;
        accept_work <= accept;
      end else if (fill_clear || step == 4'd9) begin
        step <= '0;
      end else if (step != 4'd0) begin
        step <= step + 1'b1;
      end
    end
  end

  // ARITHMETIC REGISTERS
  logic work_load;
  logic work_clk;
  logic difference_load;
  logic difference_clk;
  logic high_load;
  logic high_clk;
  logic low_load;
  logic low_clk;

  assign work_load = instant || multiply;
  assign difference_load = subtract;
  assign high_load = subtract || multiply;
  assign low_load = multiply;

  asrc_clock_gate u_work_gate (
    .clk         (core_clk),
    .enable      (work_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  asrc_clock_gate u_difference_gate (
    .clk         (core_clk),
    .enable      (difference_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  asrc_clock_gate u_high_gate (
    .clk         (core_clk),
    .enable      (high_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  asrc_clock_gate u_low_gate (
    .clk         (core_clk),
    .enable      (low_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge work_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      n_work <= '0;
    end else if (instant) begin
      n_work <= n_value;
    end else begin
      n_work <= {n_work[3:0], n_work[19:4]};
    end
  end

  always_ff @(posedge difference_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      difference <= '0;
    end else begin
      difference <= stamp_data - stamp_capture;
    end
  end

  always_ff @(posedge high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_high <= '0;
    end else if (subtract) begin
      product_high <= 33'(remainder);
    end else begin
      product_high <= partial_sum[36:4];
    end
  end

  always_ff @(posedge low_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_low <= '0;
    end else begin
      product_low <= {partial_sum[3:0], product_low[19:4]};
    end
  end

  // CTS AND FRAME VALUES
  // The CTS, the frame's pair and the frame's N each load on their own condition of the
  // result step. A fill clear empties the first two and leaves frame_n.
  logic result_step;
  logic cts_load;
  logic cts_clk;
  logic frame_cts_load;
  logic frame_cts_clk;
  logic frame_n_load;
  logic frame_n_clk;

  assign result_step = step == 4'd9;
  assign cts_load = fill_clear || (result_step && full_work);
  assign frame_cts_load = fill_clear || (result_step && accept_work);
  assign frame_n_load = !fill_clear && result_step && accept_work;

  asrc_clock_gate u_cts_gate (
    .clk         (core_clk),
    .enable      (cts_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (cts_clk)
  );

  asrc_clock_gate u_frame_cts_gate (
    .clk         (core_clk),
    .enable      (frame_cts_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_cts_clk)
  );

  asrc_clock_gate u_frame_n_gate (
    .clk         (core_clk),
    .enable      (frame_n_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_n_clk)
  );

  always_ff @(posedge cts_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      remainder <= '0;
      cts <= '0;
    end else if (fill_clear) begin
      remainder <= '0;
      cts <= '0;
    end else begin
      remainder <= product_low[11:0];
      cts <= cts_next;
    end
  end

  always_ff @(posedge frame_cts_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_cts <= '0;
      frame_full <= 1'b0;
    end else if (fill_clear) begin
      frame_cts <= '0;
      frame_full <= 1'b0;
    end else begin
      frame_cts <= full_work ? cts_next : cts;
      frame_full <= full_work;
    end
  end

  always_ff @(posedge frame_n_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_n <= '0;
    end else begin
      frame_n <= n_work;
    end
  end

endmodule
