// One port partition: history, interpolator, ratio tracker, mixer, N/CTS and BIST collar.
module asrc_port #(
  parameter int LANES = 2
) (
  // CLOCKS AND TEST
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         stream_clk,
  input  logic         stream_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,

  // BROADCAST AND TIME BASE
  input  logic         bc_valid,
  input  logic [191:0] bc_sample,
  input  logic [7:0]   bc_mask,
  input  logic [31:0]  bc_timestamp,
  output logic         bc_done,
  input  logic [31:0]  tb_count,

  // CONFIGURATION AND STATUS
  input  logic         cfg_enable,
  input  logic [31:0]  cfg_rate_inc,
  input  logic [19:0]  cfg_n,
  input  logic [23:0]  cfg_latency,
  input  logic [31:0]  cfg_select,
  input  logic [127:0] cfg_gain,
  output logic         sts_idle,
  output logic         sts_overrun,
  output logic         sts_missed,
  output logic [19:0]  sts_cts,

  // COEFFICIENT LOAD AND READBACK
  input  logic         coef_write,
  input  logic         coef_read,
  input  logic [9:0]   coef_addr,
  input  logic [31:0]  coef_wdata,
  output logic         coef_rvalid,
  output logic [31:0]  coef_rdata,

  // MEMORY BIST
  input  logic         mbist_en,
  input  logic         mbist_men,
  input  logic         mbist_wen,
  input  logic         mbist_ren,
  input  logic         mbist_hi,
  input  logic [8:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_cmp,
  input  logic         mbist_clear,
  output logic [4:0]   mbist_fail,

  // OUTPUT FRAME
  output logic         out_valid,
  input  logic         out_ready,
  output logic [191:0] out_sample,
  output logic [7:0]   out_mask,
  output logic [19:0]  out_n,
  output logic [19:0]  out_cts,
  output logic         out_update
);

  // CLOCKS AND RESETS
  logic core_reset_n;
  logic stream_clock;
  logic stream_reset_n;

  asrc_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  asrc_clock_mux u_stream_clock (
    .func_clk  (stream_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk       (stream_clock)
  );

  asrc_reset_sync u_stream_reset (
    .clk       (stream_clock),
    .rst_n_in  (stream_rst_n),
    .test_mode (test_mode),
    .rst_n_out (stream_reset_n)
  );

  // INPUT REGISTERS
  // The frame and the time base share one stage, so that time_count is the arrival stamp of
  // the frame in frame_valid.
  logic         frame_valid;
  logic [191:0] frame_sample;
  logic [7:0]   frame_mask;
  logic [31:0]  frame_timestamp;
  logic [31:0]  time_count;
  logic         enable;
  logic [31:0]  rate_inc;                   // read by the stream domain as a static value
  logic [19:0]  n_value;
  logic [23:0]  latency;
  logic [31:0]  select;
  logic [127:0] gain;
  logic         coef_load;
  logic         coef_fetch;
  logic [9:0]   coef_word;
  logic [31:0]  coef_value;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_valid <= 1'b0;
      time_count <= '0;
      enable <= 1'b0;
      coef_load <= 1'b0;
      coef_fetch <= 1'b0;
    end else begin
      frame_valid <= bc_valid;
      time_count <= tb_count;
      enable <= cfg_enable;
      coef_load <= coef_write;
      coef_fetch <= coef_read;
    end
  end

  // FRAME REGISTERS
  // The history writer reads the frame only while frame_valid is high. Here and in every
  // unit a gate is also open while its domain's reset is asserted, so that the reset reaches
  // its registers on a clock edge even where the reset has no falling edge of its own.
  logic frame_load;
  logic frame_clk;

  assign frame_load = bc_valid;

  asrc_clock_gate u_frame_gate (
    .clk         (core_clk),
    .enable      (frame_load || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_sample <= '0;
      frame_mask <= '0;
      frame_timestamp <= '0;
    end else begin
      frame_sample <= bc_sample;
      frame_mask <= bc_mask;
      frame_timestamp <= bc_timestamp;
    end
  end

  // CONFIGURATION REGISTERS
  // Each register loads when its pins differ from it, so it holds what a register loaded in
  // every cycle would hold.
  logic n_load;
  logic n_clk;
  logic latency_load;
  logic latency_clk;

  assign n_load = cfg_n != n_value;
  assign latency_load = cfg_latency != latency;

  asrc_clock_gate u_n_gate (
    .clk         (core_clk),
    .enable      (n_load || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (n_clk)
  );

  asrc_clock_gate u_latency_gate (
    .clk         (core_clk),
    .enable      (latency_load || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (latency_clk)
  );

  // The rate keeps its value through a core reset, since the stream domain reads it and goes
  // on counting. Having no reset, it stays on the free clock: a gate on its compare would
  // start unknown in a four-state simulation and never open.
  always_ff @(posedge core_clk) begin
    rate_inc <= cfg_rate_inc;
  end

  always_ff @(posedge n_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      n_value <= '0;
    end else begin
      n_value <= cfg_n;
    end
  end

  always_ff @(posedge latency_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      latency <= '0;
    end else begin
      latency <= cfg_latency;
    end
  end

  // Select and gain of one output channel share a gate.
  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    logic        channel_load;
    logic        channel_clk;
    logic [3:0]  channel_select;
    logic [15:0] channel_gain;

    assign channel_load = cfg_select[4*channel +: 4] != channel_select
                          || cfg_gain[16*channel +: 16] != channel_gain;

    asrc_clock_gate u_channel_gate (
      .clk         (core_clk),
      .enable      (channel_load || !core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        channel_select <= '0;
        channel_gain <= '0;
      end else begin
        channel_select <= cfg_select[4*channel +: 4];
        channel_gain <= cfg_gain[16*channel +: 16];
      end
    end

    assign select[4*channel +: 4] = channel_select;
    assign gain[16*channel +: 16] = channel_gain;
  end

  // COEFFICIENT WORD
  // Word and data are used only with coef_load or coef_fetch, so they load with the strobes.
  logic coef_word_load;
  logic coef_word_clk;

  assign coef_word_load = coef_write || coef_read;

  asrc_clock_gate u_coef_word_gate (
    .clk         (core_clk),
    .enable      (coef_word_load || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (coef_word_clk)
  );

  always_ff @(posedge coef_word_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      coef_word <= '0;
      coef_value <= '0;
    end else begin
      coef_word <= coef_addr;
      coef_value <= coef_wdata;
    end
  end

  // BIST COLLAR
  logic        bist_run;
  logic        bist_en;
  logic        guard;
  logic        long_men;
  logic        short_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [47:0] bist_wdata_wide;
  logic [31:0] bist_wdata_narrow;
  logic [47:0] hist0_capture;
  logic [47:0] hist1_capture;
  logic [31:0] coef_even_capture;
  logic [31:0] coef_odd_capture;
  logic [31:0] stamp_capture;

  asrc_bist_port u_bist (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .mbist_en          (mbist_en),
    .mbist_men         (mbist_men),
    .mbist_wen         (mbist_wen),
    .mbist_ren         (mbist_ren),
    .mbist_hi          (mbist_hi),
    .mbist_addr        (mbist_addr),
    .mbist_data        (mbist_data),
    .mbist_cmp         (mbist_cmp),
    .mbist_clear       (mbist_clear),
    .mbist_fail        (mbist_fail),
    .run               (bist_run),
    .bist_en           (bist_en),
    .guard             (guard),
    .long_men          (long_men),
    .short_men         (short_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_wdata_wide   (bist_wdata_wide),
    .bist_wdata_narrow (bist_wdata_narrow),
    .hist0_capture     (hist0_capture),
    .hist1_capture     (hist1_capture),
    .coef_even_capture (coef_even_capture),
    .coef_odd_capture  (coef_odd_capture),
    .stamp_capture     (stamp_capture)
  );

  // HISTORY WRITER
  logic             interp_hist0_read;
  logic [7:0]       interp_hist0_addr;
  logic             interp_hist1_read;
  logic [7:0]       interp_hist1_addr;
  logic [1:0]       hist_free;
  logic [1:0]       hist_write;
  logic [1:0][7:0]  hist_write_address;
  logic [1:0][47:0] hist_write_data;
  logic [31:0]      written_timestamp;
  logic [31:0]      written_arrival;
  logic [7:0]       newest_mask;

  assign hist_free[0] = !interp_hist0_read && !guard && !bist_en;
  assign hist_free[1] = !interp_hist1_read && !guard && !bist_en;

  asrc_history u_history (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .clear             (bist_run),
    .frame_valid       (frame_valid),
    .frame_sample      (frame_sample),
    .frame_mask        (frame_mask),
    .frame_timestamp   (frame_timestamp),
    .frame_arrival     (time_count),
    .memory_free       (hist_free),
    .memory_write      (hist_write),
    .memory_address    (hist_write_address),
    .memory_data       (hist_write_data),
    .written           (bc_done),
    .written_timestamp (written_timestamp),
    .written_arrival   (written_arrival),
    .newest_mask       (newest_mask)
  );

  // SAMPLE INSTANTS AND N/CTS
  logic        instant;
  logic        accept;
  logic        stream_running;
  logic        stamp_read;
  logic        stamp_write;
  logic [7:0]  stamp_address;
  logic [31:0] stamp_data;
  logic        cts_busy;
  logic        fill_clear;
  logic [19:0] frame_n;
  logic [19:0] frame_cts;
  logic        frame_full;

  asrc_ncts u_ncts (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .stream_clk     (stream_clock),
    .stream_rst_n   (stream_reset_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .clear          (bist_run),
    .rate_inc       (rate_inc),
    .n_value        (n_value),
    .instant        (instant),
    .accept         (accept),
    .stream_running (stream_running),
    .stamp_read     (stamp_read),
    .stamp_write    (stamp_write),
    .stamp_address  (stamp_address),
    .stamp_data     (stamp_data),
    .stamp_capture  (stamp_capture),
    .busy           (cts_busy),
    .fill_clear     (fill_clear),
    .cts            (sts_cts),
    .frame_n        (frame_n),
    .frame_cts      (frame_cts),
    .frame_full     (frame_full)
  );

  // RATIO TRACKER
  logic       pass_start;
  logic       window_valid;
  logic [6:0] base_index;
  logic [4:0] phase;
  logic [7:0] frac;
  logic [7:0] pass_mask;

  asrc_ratio u_ratio (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .clear             (bist_run),
    .written           (bc_done),
    .written_timestamp (written_timestamp),
    .written_arrival   (written_arrival),
    .newest_mask       (newest_mask),
    .instant           (accept),
    .instant_time      (time_count),
    .latency           (latency),
    .start             (pass_start),
    .window_valid      (window_valid),
    .base_index        (base_index),
    .phase             (phase),
    .frac              (frac),
    .pass_mask         (pass_mask)
  );

  // INTERPOLATOR
  logic                   interp_coef_read;
  logic [8:0]             interp_coef_even_addr;
  logic [8:0]             interp_coef_odd_addr;
  logic                   result_valid;
  logic [191:0]           result;
  logic                   lane_issue;
  logic [LANES-1:0][23:0] lane_sample;
  logic [LANES-1:0][15:0] lane_gain;
  logic                   lane_valid;
  logic [LANES-1:0][23:0] lane_product;

  asrc_interp #(
    .LANES (LANES)
  ) u_interp (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .start          (pass_start),
    .window_valid   (window_valid),
    .base_index     (base_index),
    .phase          (phase),
    .frac           (frac),
    .busy           (),
    .hist0_read     (interp_hist0_read),
    .hist0_addr     (interp_hist0_addr),
    .hist0_data     (hist0_capture),
    .hist1_read     (interp_hist1_read),
    .hist1_addr     (interp_hist1_addr),
    .hist1_data     (hist1_capture),
    .coef_read      (interp_coef_read),
    .coef_even_addr (interp_coef_even_addr),
    .coef_odd_addr  (interp_coef_odd_addr),
    .coef_even_data (coef_even_capture),
    .coef_odd_data  (coef_odd_capture),
    .result_valid   (result_valid),
    .result         (result),
    .mix_issue      (lane_issue),
    .mix_sample     (lane_sample),
    .mix_gain       (lane_gain),
    .mix_valid      (lane_valid),
    .mix_product    (lane_product)
  );

  // MIXER
  // The mixer's products run through the interpolator's lanes after the filter pass.
  logic         mix_done;
  logic [191:0] mix_sample;
  logic [7:0]   mix_mask;

  asrc_mixer #(
    .LANES (LANES)
  ) u_mixer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (result_valid),
    .channel_in    (result),
    .window_valid  (window_valid),
    .mask_in       (pass_mask),
    .select        (select),
    .gain          (gain),
    .issue         (lane_issue),
    .issue_sample  (lane_sample),
    .issue_gain    (lane_gain),
    .product_valid (lane_valid),
    .product       (lane_product),
    .done          (mix_done),
    .sample        (mix_sample),
    .mask          (mix_mask)
  );

  // PASS CONTROL
  // A pass runs from the accepted instant to the mixer's done. A stream reset seen during it
  // discards its frame.
  logic in_flight;
  logic discard;

  assign accept = instant && !in_flight;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      in_flight <= 1'b0;
      discard <= 1'b0;
      sts_missed <= 1'b0;
    end else begin
      if (accept) begin
        in_flight <= 1'b1;
      end else if (mix_done) begin
        in_flight <= 1'b0;
      end

      if (accept) begin
        discard <= 1'b0;
      end else if (!stream_running) begin
        discard <= 1'b1;
      end

      sts_missed <= instant && in_flight;
    end
  end

  // OUTPUT REGISTER
  // out_ready drives the load enable directly, so a frame offered in the cycle that the sink
  // takes the previous one is never lost. The frame in the register is also the last one
  // accepted once out_valid has fallen, which the update rule compares against.
  logic deliver;
  logic taken;
  logic out_load;
  logic out_clk;
  logic accepted_any;
  logic pair_changed;
  logic update_next;

  assign deliver = mix_done && !discard && stream_running;
  assign taken = out_valid && out_ready;
  assign out_load = deliver && (!out_valid || out_ready);
  assign pair_changed = frame_n != out_n || frame_cts != out_cts;
  assign update_next = frame_full && (!(accepted_any || taken) || pair_changed);

  asrc_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_sample <= '0;
      out_mask <= '0;
      out_n <= '0;
      out_cts <= '0;
      out_update <= 1'b0;
    end else begin
      out_sample <= mix_sample;
      out_mask <= mix_mask;
      out_n <= frame_n;
      out_cts <= frame_cts;
      out_update <= update_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_valid <= 1'b0;
      accepted_any <= 1'b0;
      sts_overrun <= 1'b0;
      sts_idle <= 1'b0;
    end else begin
      out_valid <= out_load || (out_valid && !out_ready);

      if (fill_clear) begin
        accepted_any <= 1'b0;
      end else if (taken) begin
        accepted_any <= 1'b1;
      end

      sts_overrun <= deliver && out_valid && !out_ready;
      sts_idle <= !enable && !in_flight && !cts_busy;
    end
  end

  // HISTORY MEMORIES
  logic        hist0_men;
  logic        hist0_wen;
  logic [7:0]  hist0_address;
  logic [47:0] hist0_rdata;
  logic        hist1_men;
  logic        hist1_wen;
  logic [7:0]  hist1_address;
  logic [47:0] hist1_rdata;

  assign hist0_men = (interp_hist0_read || hist_write[0]) && !guard;
  assign hist0_wen = hist_write[0] && !interp_hist0_read;
  assign hist0_address = interp_hist0_read ? interp_hist0_addr : hist_write_address[0];
  assign hist1_men = (interp_hist1_read || hist_write[1]) && !guard;
  assign hist1_wen = hist_write[1] && !interp_hist1_read;
  assign hist1_address = interp_hist1_read ? interp_hist1_addr : hist_write_address[1];

  asrc_sram_256x48 u_hist0 (
    .clk        (core_clk),
    .bist_en    (bist_en),
    .men        (hist0_men),
    .wen        (hist0_wen),
    .ren        (interp_hist0_read),
    .addr       (hist0_address),
    .wdata      (hist_write_data[0]),
    .rdata      (hist0_rdata),
    .bist_men   (short_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata_wide)
  );

  asrc_sram_256x48 u_hist1 (
    .clk        (core_clk),
    .bist_en    (bist_en),
    .men        (hist1_men),
    .wen        (hist1_wen),
    .ren        (interp_hist1_read),
    .addr       (hist1_address),
    .wdata      (hist_write_data[1]),
    .rdata      (hist1_rdata),
    .bist_men   (short_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata_wide)
  );

  // COEFFICIENT MEMORIES
  // Word c of the load window is phase c[9:5], so bit 5 picks the memory and the rest form
  // the address (phase / 2) * 32 + c[4:0].
  logic        coef_odd;
  logic [8:0]  coef_address;
  logic        coef_even_men;
  logic        coef_even_wen;
  logic        coef_even_ren;
  logic [8:0]  coef_even_address;
  logic [31:0] coef_even_rdata;
  logic        coef_odd_men;
  logic        coef_odd_wen;
  logic        coef_odd_ren;
  logic [8:0]  coef_odd_address;
  logic [31:0] coef_odd_rdata;

  assign coef_odd = coef_word[5];
  assign coef_address = {coef_word[9:6], coef_word[4:0]};
  assign coef_even_men = (interp_coef_read || ((coef_load || coef_fetch) && !coef_odd)) && !guard;
  assign coef_even_wen = coef_load && !coef_odd && !interp_coef_read;
  assign coef_even_ren = interp_coef_read || (coef_fetch && !coef_odd);
  assign coef_even_address = interp_coef_read ? interp_coef_even_addr : coef_address;
  assign coef_odd_men = (interp_coef_read || ((coef_load || coef_fetch) && coef_odd)) && !guard;
  assign coef_odd_wen = coef_load && coef_odd && !interp_coef_read;
  assign coef_odd_ren = interp_coef_read || (coef_fetch && coef_odd);
  assign coef_odd_address = interp_coef_read ? interp_coef_odd_addr : coef_address;

  asrc_sram_512x32 u_coef_even (
    .clk        (core_clk),
    .bist_en    (bist_en),
    .men        (coef_even_men),
    .wen        (coef_even_wen),
    .ren        (coef_even_ren),
    .addr       (coef_even_address),
    .wdata      (coef_value),
    .rdata      (coef_even_rdata),
    .bist_men   (long_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_narrow)
  );

  asrc_sram_512x32 u_coef_odd (
    .clk        (core_clk),
    .bist_en    (bist_en),
    .men        (coef_odd_men),
    .wen        (coef_odd_wen),
    .ren        (coef_odd_ren),
    .addr       (coef_odd_address),
    .wdata      (coef_value),
    .rdata      (coef_odd_rdata),
    .bist_men   (long_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_narrow)
  );

  // TIME-STAMP MEMORY
  logic        stamp_men;
  logic [31:0] stamp_rdata;

  assign stamp_men = (stamp_read || stamp_write) && !guard;

  asrc_sram_256x32 u_stamp (
    .clk        (core_clk),
    .bist_en    (bist_en),
    .men        (stamp_men),
    .wen        (stamp_write),
    .ren        (stamp_read),
    .addr       (stamp_address),
    .wdata      (stamp_data),
    .rdata      (stamp_rdata),
    .bist_men   (short_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata_wide[31:0])
  );

  // CAPTURE REGISTERS
  // Each loads in the cycle after its macro was read, functionally or by BIST, and holds the
  // word until the next read.
  logic [4:0] capture_load;
  logic [4:0] capture_clk;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      capture_load <= '0;
    end else if (bist_en) begin
      capture_load <= {short_men, long_men, long_men, short_men, short_men} & {5{bist_ren}};
    end else begin
      capture_load[0] <= hist0_men && interp_hist0_read;
      capture_load[1] <= hist1_men && interp_hist1_read;
      capture_load[2] <= coef_even_men && coef_even_ren;
      capture_load[3] <= coef_odd_men && coef_odd_ren;
      capture_load[4] <= stamp_men && stamp_read;
    end
  end

  for (genvar memory = 0; memory < 5; memory++) begin : g_capture_gate
    asrc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (capture_load[memory] || !core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[memory])
    );
  end

  always_ff @(posedge capture_clk[0] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hist0_capture <= '0;
    end else begin
      hist0_capture <= hist0_rdata;
    end
  end

  always_ff @(posedge capture_clk[1] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hist1_capture <= '0;
    end else begin
      hist1_capture <= hist1_rdata;
    end
  end

  always_ff @(posedge capture_clk[2] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      coef_even_capture <= '0;
    end else begin
      coef_even_capture <= coef_even_rdata;
    end
  end

  always_ff @(posedge capture_clk[3] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      coef_odd_capture <= '0;
    end else begin
      coef_odd_capture <= coef_odd_rdata;
    end
  end

  always_ff @(posedge capture_clk[4] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stamp_capture <= '0;
    end else begin
      stamp_capture <= stamp_rdata;
    end
  end

  // COEFFICIENT READBACK
  logic [1:0] fetch_delay;
  logic [1:0] fetch_odd;

  logic readback_load;
  logic readback_clk;

  assign readback_load = fetch_delay[1];

  asrc_clock_gate u_readback_gate (
    .clk         (core_clk),
    .enable      (readback_load || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fetch_delay <= '0;
      fetch_odd <= '0;
      coef_rvalid <= 1'b0;
    end else begin
      fetch_delay <= {fetch_delay[0], coef_fetch};
      fetch_odd <= {fetch_odd[0], coef_odd};
      coef_rvalid <= fetch_delay[1];
    end
  end

  always_ff @(posedge readback_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      coef_rdata <= '0;
    end else begin
      coef_rdata <= fetch_odd[1] ? coef_odd_capture : coef_even_capture;
    end
  end

  // SCAN
  // Chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
