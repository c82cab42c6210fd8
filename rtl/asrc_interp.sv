// Polyphase interpolator with its coefficient interpolation, MAC lanes and rounding.
module asrc_interp #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PASS REQUEST
  input  logic         start,
  input  logic         window_valid,
  input  logic [6:0]   base_index,       // n mod 128
  input  logic [4:0]   phase,
  input  logic [7:0]   frac,
  output logic         busy,

  // HISTORY READS
  output logic         hist0_read,
  output logic [7:0]   hist0_addr,
  input  logic [47:0]  hist0_data,       // capture register, two cycles after the read
  output logic         hist1_read,
  output logic [7:0]   hist1_addr,
  input  logic [47:0]  hist1_data,

  // COEFFICIENT READS
  output logic         coef_read,
  output logic [8:0]   coef_even_addr,
  output logic [8:0]   coef_odd_addr,
  input  logic [31:0]  coef_even_data,
  input  logic [31:0]  coef_odd_data,

  // RESULT
  output logic         result_valid,
  output logic [191:0] result,

  // MIXER PRODUCTS
  input  logic                   mix_issue,
  input  logic [LANES-1:0][23:0] mix_sample,
  input  logic [LANES-1:0][15:0] mix_gain,
  output logic                   mix_valid,
  output logic [LANES-1:0][23:0] mix_product
);

  localparam int STEP_BITS = (LANES == 1) ? 9 : (LANES == 2) ? 8 : 7;
  localparam int GROUP_BITS = STEP_BITS - 6;
  localparam int GROUPS = 8 / LANES;

  // A pass runs 8 / LANES groups of 64 taps, and a channel is {memory, word, half}. Lanes 0
  // and 1 take the two halves of one history word. With four lanes, lanes 2 and 3 take the
  // same word of u_hist1 in the same cycle.
  function automatic logic [2:0] channel_of(input logic [2:0] group, input logic [1:0] lane);
    if (LANES == 1) begin
      return group;
    end else if (LANES == 2) begin
      return {group[1:0], lane[0]};
    end else begin
      return {lane[1], group[0], lane[0]};
    end
  endfunction

  function automatic logic [1:0] source_of(input logic [2:0] group, input logic [1:0] lane);
    if (LANES == 1) begin
      return {group[2], group[0]};
    end else if (LANES == 2) begin
      return {group[1], lane[0]};
    end else begin
      return lane;
    end
  endfunction

  // PASS CONTROL
  logic [6:0]           pass_base;
  logic [4:0]           pass_phase;
  logic [7:0]           pass_frac;
  logic                 stepping;
  logic [STEP_BITS-1:0] step;          // {group, tap}
  logic                 pass_load;
  logic                 pass_clk;

  assign pass_load = start;

  asrc_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_base <= '0;
      pass_phase <= '0;
      pass_frac <= '0;
    end else begin
      pass_base <= base_index;
      pass_phase <= phase;
      pass_frac <= frac;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (start) begin
        stepping <= window_valid;
      end else if (&step) begin
        stepping <= 1'b0;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (result_valid) begin
        busy <= 1'b0;
      end
    end
  end

  // COEFFICIENT ADDRESSES
  // For phase 31 the upper neighbour is phase 0 of the next tap, which is in the even memory.
  logic       wrap_phase;
  logic [5:0] tap;
  logic [4:0] next_word;
  logic [3:0] even_row;

  assign wrap_phase = &pass_phase;
  assign tap = step[5:0];
  assign next_word = tap[5:1] + {4'd0, tap[0]};
  assign even_row = pass_phase[4:1] + {3'd0, pass_phase[0]};

  // The step and both coefficient addresses load in every stepping cycle.
  logic step_load;
  logic step_clk;

  assign step_load = stepping;

  asrc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      coef_even_addr <= '0;
      coef_odd_addr <= '0;
    end else begin
      step <= step + 1'b1;
      coef_odd_addr <= {pass_phase[4:1], tap[5:1]};
      if (wrap_phase) begin
        coef_even_addr <= {4'd0, next_word};
      end else begin
        coef_even_addr <= {even_row, tap[5:1]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read <= 1'b0;
    end else begin
      coef_read <= stepping;
    end
  end

  // STEP PIPELINE
  logic                 macro_valid;     // address at the macros
  logic [STEP_BITS-1:0] macro_step;
  logic                 capture_valid;   // macro output going into the capture registers
  logic [STEP_BITS-1:0] capture_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_step <= '0;
      capture_valid <= 1'b0;
      capture_step <= '0;
    end else begin
      macro_valid <= stepping;
      macro_step <= step;
      capture_valid <= macro_valid;
      capture_step <= macro_step;
    end
  end

  // HISTORY ADDRESSES
  // History reads trail the coefficient reads by two cycles, the depth of the coefficient
  // interpolation, so that samples need no delay registers.
  logic       capture_memory;
  logic       capture_word;
  logic [6:0] capture_frame;
  logic [7:0] hist_addr;

  if (LANES == 1) begin : g_one_lane
    assign capture_memory = capture_step[8];
    assign capture_word = capture_step[7];
  end else begin : g_lane_pairs
    assign capture_memory = capture_step[STEP_BITS-1];
    assign capture_word = capture_step[6];
  end

  assign capture_frame = pass_base - {1'b0, capture_step[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist0_read <= 1'b0;
      hist1_read <= 1'b0;
    end else begin
      hist0_read <= capture_valid && (LANES == 4 || !capture_memory);
      hist1_read <= capture_valid && (LANES == 4 || capture_memory);
    end
  end

  // The history address and the tap tags below load from the capture step.
  logic read_load;
  logic read_clk;

  assign read_load = capture_valid;

  asrc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_addr <= '0;
    end else begin
      hist_addr <= {capture_frame, capture_word};
    end
  end

  assign hist0_addr = hist_addr;
  assign hist1_addr = hist_addr;

  // TAP TAGS
  logic                  lo_upper_half;
  logic                  hi_upper_half;
  logic                  hi_is_zero;
  logic [4:0]            first_pipe;     // first tap, up to the accumulate cycle
  logic [4:0]            active_pipe;
  logic [5:0]            finish_pipe;    // last tap, up to the rounding cycle
  logic [GROUP_BITS-1:0] group_pipe [6];

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      lo_upper_half <= 1'b0;
      hi_upper_half <= 1'b0;
      hi_is_zero <= 1'b0;
    end else begin
      lo_upper_half <= capture_step[0];
      hi_upper_half <= capture_step[0] ^ wrap_phase;
      hi_is_zero <= wrap_phase && (&capture_step[5:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pipe <= '0;
      active_pipe <= '0;
      finish_pipe <= '0;
      for (int stage = 0; stage < 6; stage++) begin
        group_pipe[stage] <= '0;
      end
    end else begin
      first_pipe <= {first_pipe[3:0], capture_valid && capture_step[5:0] == 6'd0};
      active_pipe <= {active_pipe[3:0], capture_valid};
      finish_pipe <= {finish_pipe[4:0], capture_valid && (&capture_step[5:0])};
      group_pipe[0] <= capture_step[STEP_BITS-1:6];
      for (int stage = 1; stage < 6; stage++) begin
        group_pipe[stage] <= group_pipe[stage-1];
      end
    end
  end

  // INTERPOLATION, DIFFERENCE AND BOOTH SELECTION
  logic [31:0]        lo_word;
  logic [31:0]        hi_word;
  logic signed [15:0] lo;
  logic signed [15:0] hi;
  logic signed [17:0] difference;
  logic signed [17:0] negative;
  logic [10:0]        booth_bits;
  logic signed [17:0] selected [5];
  logic signed [15:0] lo_held;
  logic signed [17:0] partial [5];

  assign lo_word = pass_phase[0] ? coef_odd_data : coef_even_data;
  assign hi_word = pass_phase[0] ? coef_even_data : coef_odd_data;
  assign lo = lo_upper_half ? lo_word[31:16] : lo_word[15:0];
  assign hi = hi_is_zero ? 16'sd0 : hi_upper_half ? hi_word[31:16] : hi_word[15:0];
  assign difference = 18'(hi) - 18'(lo);
  assign negative = 18'(lo) - 18'(hi);
  assign booth_bits = {2'b00, pass_frac, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 5; digit++) begin
      case (booth_bits[2*digit +: 3])
        3'b001, 3'b010: selected[digit] = difference;
        3'b011:         selected[digit] = difference <<< 1;
        3'b100:         selected[digit] = negative <<< 1;
        3'b101, 3'b110: selected[digit] = negative;
        default:        selected[digit] = '0;
      endcase
    end
  end

  logic booth_load;
  logic booth_clk;

  assign booth_load = active_pipe[0];

  asrc_clock_gate u_booth_gate (
    .clk         (clk),
    .enable      (booth_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (booth_clk)
  );

  always_ff @(posedge booth_clk or negedge rst_n) begin
    if (!rst_n) begin
      lo_held <= '0;
      for (int digit = 0; digit < 5; digit++) begin
        partial[digit] <= '0;
      end
    end else begin
      lo_held <= lo;
      partial <= selected;
    end
  end

  // INTERPOLATION, TREE AND FINAL ADD
  // The sum is 256 lo + (hi - lo) f = (256 - f) lo + f hi, which stays within 256 times the
  // coefficient range, so 24 bits hold it exactly and bits 23..6 are c(t).
  logic signed [23:0] weighted;

  always_comb begin
    weighted = {lo_held, 8'd0};
    for (int digit = 0; digit < 5; digit++) begin
      weighted = weighted + (24'(partial[digit]) <<< (2 * digit));
    end
  end

  // LANE OPERANDS
  // After the pass the mixer's products use the lanes. Each lane has its own coefficient
  // register, which takes the lane's gain in an issue cycle, and a sample register that is
  // read only in the cycle after an issue.
  logic signed [17:0] coefficient [LANES];
  logic signed [23:0] mix_operand [LANES];
  logic [3:0]         mix_pipe;        // operands, partial products, product, sum
  logic               coefficient_load;
  logic               coefficient_clk;
  logic               mix_load;
  logic               mix_clk;

  assign coefficient_load = active_pipe[1] || mix_issue;
  assign mix_load = mix_issue;

  asrc_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  asrc_clock_gate u_mix_gate (
    .clk         (clk),
    .enable      (mix_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mix_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_pipe <= '0;
    end else begin
      mix_pipe <= {mix_pipe[2:0], mix_issue};
    end
  end

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        coefficient[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (mix_issue) begin
          coefficient[lane] <= 18'(signed'(mix_gain[lane]));
        end else begin
          coefficient[lane] <= weighted[23:6];
        end
      end
    end
  end

  always_ff @(posedge mix_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        mix_operand[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        mix_operand[lane] <= mix_sample[lane];
      end
    end
  end

  // LANE STAGE VALIDS
  // Each lane stage has its own valid bit, a filter tap or a gain product in that stage, so
  // that its gate opens in every cycle that the stage carries a product and in no other.
  logic [2:0] lane_valid;              // partial products, final add, accumulate

  assign lane_valid[0] = active_pipe[2] || mix_pipe[0];
  assign lane_valid[1] = active_pipe[3] || mix_pipe[1];
  assign lane_valid[2] = active_pipe[4] || mix_pipe[2];

  // LANES
  logic signed [47:0] lane_sum [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]         source;
    logic [47:0]        word;
    logic signed [23:0] history_sample;
    logic signed [23:0] sample;

    assign source = source_of(3'(group_pipe[2]), 2'(lane));
    assign word = source[1] ? hist1_data : hist0_data;
    assign history_sample = source[0] ? word[47:24] : word[23:0];
    assign sample = mix_pipe[0] ? mix_operand[lane] : history_sample;

    asrc_mac_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .sample       (sample),
      .coefficient  (coefficient[lane]),
      .partial_load (lane_valid[0]),
      .product_load (lane_valid[1]),
      .accumulate   (lane_valid[2]),
      .first        (first_pipe[4] || mix_pipe[2]),
      .gain_round   (mix_pipe[2]),
      .sum          (lane_sum[lane])
    );
  end

  // ROUND AND SATURATE
  // The sum holds the rounding constant, and 64 products stay within 2^46, so bits 47..17 are
  // the rounded result.
  logic [23:0] rounded [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    logic [30:0] scaled;

    assign scaled = lane_sum[lane][47:17];

    always_comb begin
      if (scaled[30:23] == {8{scaled[30]}}) begin
        rounded[lane] = scaled[23:0];
      end else if (scaled[30]) begin
        rounded[lane] = 24'h800000;
      end else begin
        rounded[lane] = 24'h7fffff;
      end
    end
  end

  // MIXER ROUND AND SATURATE
  // A 16-bit gain keeps the product within 2^38, so bits 39..14 are the rounded product.
  assign mix_valid = mix_pipe[3];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mix_round
    logic [25:0] scaled;

    assign scaled = lane_sum[lane][39:14];

    always_comb begin
      if (scaled[25:23] == {3{scaled[25]}}) begin
        mix_product[lane] = scaled[23:0];
      end else if (scaled[25]) begin
        mix_product[lane] = 24'h800000;
      end else begin
        mix_product[lane] = 24'h7fffff;
      end
    end
  end

  // RESULT
  // An invalid window reads nothing and returns zeros in the cycle after the request. Each
  // group of channels has its own register and gate.
  logic window_skipped;
  logic pass_finished;

  assign window_skipped = start && !window_valid;
  assign pass_finished = finish_pipe[5] && group_pipe[5] == GROUP_BITS'(GROUPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= window_skipped || pass_finished;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_result
    logic                   result_load;
    logic                   result_clk;
    logic [LANES-1:0][23:0] channel;

    assign result_load = window_skipped
                         || (finish_pipe[5] && group_pipe[5] == GROUP_BITS'(group));

    asrc_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel <= '0;
      end else if (window_skipped) begin
        channel <= '0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          channel[lane] <= rounded[lane];
        end
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_channel
      assign result[24*channel_of(3'(group), 2'(lane)) +: 24] = channel[lane];
    end
  end

endmodule
