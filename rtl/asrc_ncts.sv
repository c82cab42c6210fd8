// N/CTS generator with the stream-clock domain and the sample instant crossing.
module asrc_ncts (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        stream_clk,
  input  logic        stream_rst_n,         // synchronized in the stream domain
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
      stream_stamp <= '0;
      stream_toggle <= 1'b0;
      stream_rate_inc <= '0;
    end else begin
      stream_rate_inc <= rate_inc;
      phase_accumulator <= phase_sum[31:0];
      stream_count <= stream_count + 1'b1;
      if (phase_sum[32]) begin
        stream_stamp <= stream_count;
        stream_toggle <= !stream_toggle;
      end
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

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stamp_read <= 1'b0;
      stamp_write <= 1'b0;
      stamp_address <= '0;
      stamp_data <= '0;
      fill <= '0;
    end else begin
      stamp_read <= instant;
      stamp_write <= stamp_read && !fill_clear;
      if (instant) begin
        stamp_data <= stream_stamp;
      end

      if (fill_clear) begin
        stamp_address <= '0;
      end else if (stamp_write) begin
        stamp_address <= stamp_address + 1'b1;
      end

      if (fill_clear) begin
        fill <= '0;
      end else if (stamp_write && !fill[8]) begin
        fill <= fill + 1'b1;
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

  assign busy = step != 4'd0;
  assign multiply = step >= 4'd4 && step <= 4'd8;
  assign partial_sum = 37'(product_high) + difference * n_work[3:0];
  assign cts_next = product_high[32:12] != 21'd0 ? 20'hfffff
                                                   : {product_high[11:0], product_low[19:12]};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step <= '0;
      full_work <= 1'b0;
      accept_work <= 1'b0;
      n_work <= '0;
      difference <= '0;
      product_high <= '0;
      product_low <= '0;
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

      if (instant) begin
        n_work <= n_value;
      end else if (multiply) begin
        n_work <= {n_work[3:0], n_work[19:4]};
      end

      if (step == 4'd3) begin
        difference <= stamp_data - stamp_capture;
        product_high <= 33'(remainder);
      end else if (multiply) begin
        product_high <= partial_sum[36:4];
        product_low <= {partial_sum[3:0], product_low[19:4]};
      end
    end
  end

  // CTS AND FRAME VALUES
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      remainder <= '0;
      cts <= '0;
      frame_n <= '0;
      frame_cts <= '0;
      frame_full <= 1'b0;
    end else if (fill_clear) begin
      remainder <= '0;
      cts <= '0;
      frame_cts <= '0;
      frame_full <= 1'b0;
    end else if (step == 4'd9) begin
      if (full_work) begin
        remainder <= product_low[11:0];
        cts <= cts_next;
      end
      if (accept_work) begin
        frame_n <= n_work;
        frame_cts <= full_work ? cts_next : cts;
        frame_full <= full_work;
      end
    end
  end

endmodule
