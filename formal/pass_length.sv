// The length of a filter pass of the partition, and the sample instants raised during it.
module pass_length (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         stream_clk,
  input  logic         stream_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  input  logic         bc_valid,
  input  logic [191:0] bc_sample,
  input  logic [7:0]   bc_mask,
  input  logic [31:0]  bc_timestamp,
  input  logic [31:0]  tb_count,
  input  logic         cfg_enable,
  input  logic [31:0]  cfg_rate_inc,
  input  logic [19:0]  cfg_n,
  input  logic [23:0]  cfg_latency,
  input  logic [31:0]  cfg_select,
  input  logic [127:0] cfg_gain,
  input  logic         coef_write,
  input  logic         coef_read,
  input  logic [9:0]   coef_addr,
  input  logic [31:0]  coef_wdata,
  input  logic         mbist_en,
  input  logic         mbist_men,
  input  logic         mbist_wen,
  input  logic         mbist_ren,
  input  logic         mbist_hi,
  input  logic [8:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_cmp,
  input  logic         mbist_clear,
  input  logic         out_ready
);

  asrc_port port (
    .core_clk, .core_rst_n, .stream_clk, .stream_rst_n, .test_mode, .scan_en, .scan_in,
    .scan_out (),
    .bc_valid, .bc_sample, .bc_mask, .bc_timestamp, .bc_done (), .tb_count,
    .cfg_enable, .cfg_rate_inc, .cfg_n, .cfg_latency, .cfg_select, .cfg_gain,
    .sts_idle (), .sts_overrun (), .sts_missed (), .sts_cts (),
    .coef_write, .coef_read, .coef_addr, .coef_wdata, .coef_rvalid (), .coef_rdata (),
    .mbist_en, .mbist_men, .mbist_wen, .mbist_ren, .mbist_hi, .mbist_addr, .mbist_data,
    .mbist_cmp, .mbist_clear, .mbist_fail (),
    .out_valid (), .out_ready, .out_sample (), .out_mask (), .out_n (), .out_cts (),
    .out_update ()
  );

  // MODES
  // Functional and BIST modes hold both test pins low (specification, section Modes).
  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end

  // INSTANT SPACING
  // The toggle that makes an instant is held at least 8 stream cycles of at least 13.333 ns
  // (specification, section Clocks, resets and modes), which is 12.29 core cycles. The
  // synchronizer can see a change one cycle late, so instants are at least 11 core cycles
  // apart. A stream reset clears the toggle without an instant (section Resets).
  localparam int SPACING = 11;

  logic [3:0] quiet = 4'(SPACING);          // core cycles since the last instant, up to SPACING

  always_ff @(posedge core_clk) begin
    if (port.instant) begin
      quiet <= 4'd1;
    end else if (quiet != 4'(SPACING)) begin
      quiet <= quiet + 1'b1;
    end
  end

  always_comb begin
    assume (!port.instant || quiet == 4'(SPACING));
  end

  // PASS AGE
  // The pass control reads no memory data and no datapath value but the window's validity,
  // which is free here, so the free data cannot lengthen a pass. A valid window makes the
  // long pass, with its 256 filter steps.
  logic [8:0] age = '0;                     // core cycles since the accepted instant
  logic       long_pass = 1'b0;

  always_ff @(posedge core_clk) begin
    if (port.accept) begin
      age <= 9'd1;
    end else if (port.in_flight && age != '1) begin
      age <= age + 1'b1;
    end

    if (port.u_ratio.start) begin
      long_pass <= port.window_valid;
    end
  end

  // PASS SCHEDULE
  // Each control register of the pass is a fixed function of the age. Asserting all of them
  // makes the length inductive.
  localparam int REQUEST_AGE = 12;
  localparam int STEP_AGE = REQUEST_AGE + 1;
  localparam int STEPS = 256;
  localparam int TAPS = 64;
  localparam int DRAIN_CYCLES = 8;
  localparam int LONG_RESULT_AGE = STEP_AGE + STEPS + DRAIN_CYCLES;
  localparam int SHORT_RESULT_AGE = REQUEST_AGE + 1;
  localparam int MIX_CYCLES = 8;
  localparam int PASS_CYCLES = LONG_RESULT_AGE + MIX_CYCLES;

  function automatic logic between(input logic [8:0] value, input int first, input int last);
    return value >= 9'(first) && value <= 9'(last);
  endfunction

  logic       running;
  logic       filtering;
  logic [8:0] result_age;
  logic [8:0] address_offset;
  logic [8:0] macro_offset;
  logic [8:0] capture_offset;

  assign running = port.in_flight;
  assign filtering = running && long_pass;
  assign result_age = long_pass ? 9'(LONG_RESULT_AGE) : 9'(SHORT_RESULT_AGE);
  assign address_offset = age - 9'(STEP_AGE);
  assign macro_offset = age - 9'(STEP_AGE + 1);
  assign capture_offset = age - 9'(STEP_AGE + 2);

  // Ratio tracker
  always_comb begin
    age_counted: assert (!running || age != '0);
    ratio_step: assert (port.u_ratio.step ==
                        (running && age < 9'(REQUEST_AGE) ? 4'(age) : 4'd0));
    ratio_start: assert (port.u_ratio.start == (running && age == 9'(REQUEST_AGE)));
  end

  // Interpolator steps
  logic stepping;
  logic macro_stage;
  logic capture_stage;

  assign stepping = filtering && between(age, STEP_AGE, STEP_AGE + STEPS - 1);
  assign macro_stage = filtering && between(age, STEP_AGE + 1, STEP_AGE + STEPS);
  assign capture_stage = filtering && between(age, STEP_AGE + 2, STEP_AGE + STEPS + 1);

  always_comb begin
    interp_stepping: assert (port.u_interp.stepping == stepping);
    interp_step: assert (port.u_interp.step == (stepping ? 8'(address_offset) : 8'd0));
    interp_macro_valid: assert (port.u_interp.macro_valid == macro_stage);
    interp_macro_step: assert (port.u_interp.macro_step ==
                               (macro_stage ? 8'(macro_offset) : 8'd0));
    interp_capture_valid: assert (port.u_interp.capture_valid == capture_stage);
    interp_capture_step: assert (port.u_interp.capture_step ==
                                 (capture_stage ? 8'(capture_offset) : 8'd0));
  end

  // Interpolator tags and result
  // Stage k of the tag pipes holds the capture of k + 1 cycles before.
  logic [5:0]      finish_expected;
  logic [5:0][1:0] group_expected;

  always_comb begin
    for (int stage = 0; stage < 6; stage++) begin
      logic [8:0] offset;
      logic       captured;

      offset = capture_offset - 9'(stage + 1);
      captured = filtering && between(age, STEP_AGE + 3 + stage, STEP_AGE + STEPS + 2 + stage);
      finish_expected[stage] = captured && offset[5:0] == 6'(TAPS - 1);
      group_expected[stage] = captured ? offset[7:6] : 2'd0;
    end
  end

  always_comb begin
    interp_finish: assert (port.u_interp.finish_pipe == finish_expected);
    interp_result: assert (port.u_interp.result_valid == (running && age == result_age));
  end

  for (genvar stage = 0; stage < 6; stage++) begin : g_group
    always_comb begin
      interp_group: assert (port.u_interp.group_pipe[stage] == group_expected[stage]);
    end
  end

  // Mixer rounds
  // Four rounds issue from the result on, and their products return four cycles later.
  logic [8:0] issue_offset;
  logic [8:0] product_offset;
  logic       issuing;
  logic       returning;

  assign issue_offset = age - result_age;
  assign product_offset = issue_offset - 9'd4;
  assign issuing = running && age >= result_age && issue_offset < 9'd4;
  assign returning = running && age >= result_age + 9'd4 && product_offset < 9'd4;

  always_comb begin
    mixer_issuing: assert (port.u_mixer.issuing == (issuing && issue_offset != '0));
    mixer_issue_round: assert (port.u_mixer.issue_round ==
                               (issuing ? 2'(issue_offset) : 2'd0));
    mixer_product_round: assert (port.u_mixer.product_round ==
                                 (returning ? 2'(product_offset) : 2'd0));
    mixer_done: assert (port.mix_done == (running && age == result_age + 9'(MIX_CYCLES)));
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_mix_pipe
    always_comb begin
      interp_mix_pipe: assert (port.u_interp.mix_pipe[stage] ==
                               (running && age >= result_age + 9'(stage + 1)
                                        && issue_offset <= 9'(stage + 4)));
    end
  end

  // PASS LENGTH
  always_comb begin
    pass_length: assert (!running || age <= 9'(PASS_CYCLES));
  end

  // INSTANTS IN FLIGHT
  // The counter is the one that the proof of the update strobe limits. Each instant in flight
  // comes at least SPACING cycles after the one before, the first after the accepted one.
  localparam int PASS_INSTANTS = 28;

  logic [8:0] pass_instants = '0;

  always_ff @(posedge core_clk) begin
    if (!port.core_reset_n || port.accept) begin
      pass_instants <= '0;
    end else if (port.instant && port.in_flight && !pass_instants[8]) begin
      pass_instants <= pass_instants + 1'b1;
    end
  end

  always_comb begin
    instants_by_age: assert (!running
                             || 13'(SPACING) * 13'(pass_instants) + 13'(quiet) <= 13'(age));
    pass_instants_limit: assert (pass_instants <= 9'(PASS_INSTANTS));
  end

endmodule
