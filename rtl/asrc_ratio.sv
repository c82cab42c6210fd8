// Ratio tracker, which places each port sample instant in the source history.
module asrc_ratio (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,                // BIST run, restarts the frame counts

  // WRITTEN FRAMES
  input  logic        written,
  input  logic [31:0] written_timestamp,
  input  logic [31:0] written_arrival,
  input  logic [7:0]  newest_mask,

  // SAMPLE INSTANTS
  input  logic        instant,              // an instant that starts a filter pass
  input  logic [31:0] instant_time,
  input  logic [23:0] latency,

  // FILTER PASS
  output logic        start,
  output logic        window_valid,
  output logic [6:0]  base_index,
  output logic [4:0]  phase,
  output logic [7:0]  frac,
  output logic [7:0]  pass_mask
);

  // PERIOD RING
  logic [31:0] period_ring [16];            // S of the 16 frames before the newest
  logic        ring_clk;

  asrc_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (written || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 16; stage++) begin
        period_ring[stage] <= '0;
      end
    end else begin
      period_ring[0] <= written_timestamp;
      for (int stage = 1; stage < 16; stage++) begin
        period_ring[stage] <= period_ring[stage-1];
      end
    end
  end

  // SOURCE TIMING
  // The estimate, corrected time and period load with the ring, on its clock. The estimate
  // keeps its hold on take_offset, a 32-bit compare too long for the gate's enable.
  logic [31:0] offset;
  logic [31:0] offset_change;
  logic        take_offset;
  logic [31:0] estimate;                    // E
  logic [31:0] corrected;                   // R
  logic [31:0] period;                      // P16
  logic [7:0]  valid_count;                 // vc
  logic [6:0]  frame_count;                 // w + 1
  logic        underrun;

  assign offset = written_arrival - written_timestamp;
  assign offset_change = offset - estimate;
  assign take_offset = valid_count == 8'd0 || offset_change[31] || offset_change >= 32'd65536;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
      corrected <= '0;
      period <= '0;
    end else begin
      if (take_offset) begin
        estimate <= offset;
        corrected <= written_arrival;
      end else begin
        corrected <= written_timestamp + estimate;
      end

      period <= written_timestamp - period_ring[15];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_count <= '0;
      frame_count <= '0;
    end else begin
      if (clear || underrun) begin
        valid_count <= '0;
      end else if (written && valid_count != 8'd255) begin
        valid_count <= valid_count + 1'b1;
      end

      if (clear) begin
        frame_count <= '0;
      end else if (written) begin
        frame_count <= frame_count + 1'b1;
      end
    end
  end

  // POSITION
  // D is taken at the instant and divided by 4 P16 into 20 quotient bits, two per cycle, of
  // which the upper 19 are B. The decisions are made on D in the first divide step. Since
  // every partial remainder is below 4 P16, bit 34 of a trial difference is its borrow.
  logic [3:0]  step;                        // 1 to 10 divide, 11 finish
  logic [33:0] remainder;
  logic [33:0] divisor;
  logic [19:0] quotient;
  logic [7:0]  pass_count;
  logic [6:0]  pass_frames;
  logic        in_range;
  logic        too_few;
  logic        too_far;
  logic [37:0] limit;
  logic [34:0] double_first;
  logic [34:0] trial_first;
  logic [33:0] reduced_first;
  logic [34:0] double_second;
  logic [34:0] trial_second;
  logic [33:0] reduced_second;

  assign too_few = pass_count < 8'd17;
  assign limit = {divisor, 4'd0} - 38'(divisor);
  assign too_far = {2'b00, remainder[31:0], 4'd0} >= limit;
  assign underrun = step == 4'd1 && !too_few && remainder[31];

  assign double_first = {remainder, 1'b0};
  assign trial_first = double_first - {1'b0, divisor};
  assign reduced_first = trial_first[34] ? double_first[33:0] : trial_first[33:0];
  assign double_second = {reduced_first, 1'b0};
  assign trial_second = double_second - {1'b0, divisor};
  assign reduced_second = trial_second[34] ? double_second[33:0] : trial_second[33:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      in_range <= 1'b0;
    end else begin
      if (instant) begin
        step <= 4'd1;
      end else if (step == 4'd11) begin
        step <= '0;
      end else if (step != 4'd0) begin
        step <= step + 1'b1;
      end

      if (step == 4'd1) begin
        in_range <= !too_few && !remainder[31] && !too_far;
      end
    end
  end

  // DIVIDER REGISTERS
  logic dividing;
  logic operand_load;
  logic operand_clk;
  logic remainder_load;
  logic remainder_clk;
  logic quotient_load;
  logic quotient_clk;

  assign dividing = step != 4'd0 && step != 4'd11;
  assign operand_load = instant;
  assign remainder_load = instant || dividing;
  assign quotient_load = !instant && dividing;

  asrc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  asrc_clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (remainder_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  asrc_clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (quotient_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      pass_count <= '0;
      pass_frames <= '0;
    end else begin
      divisor <= {period, 2'b00};
      pass_count <= valid_count;
      pass_frames <= frame_count;
    end
  end

  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (instant) begin
      remainder <= {2'b00, corrected + 32'(latency) - instant_time};
    end else begin
      remainder <= reduced_second;
    end
  end

  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
    end else begin
      quotient <= {quotient[17:0], !trial_first[34], !trial_second[34]};
    end
  end

  // PASS REQUEST
  logic [18:0] ratio;                       // B
  logic        has_fraction;
  logic [6:0]  back;                        // w - n
  logic [12:0] position;                    // x

  assign ratio = quotient[19:1];
  assign has_fraction = ratio[12:0] != 13'd0;
  assign back = {1'b0, ratio[18:13]} + 7'(has_fraction);
  assign position = 13'd0 - ratio[12:0];

  logic window_load;
  logic window_clk;

  assign window_load = step == 4'd11;

  asrc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= step == 4'd11;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      base_index <= '0;
      phase <= '0;
      frac <= '0;
      pass_mask <= '0;
    end else begin
      window_valid <= in_range && pass_count >= 8'(back) + 8'd64;
      base_index <= pass_frames + ~back;
      phase <= position[12:8];
      frac <= position[7:0];
      pass_mask <= newest_mask;
    end
  end

endmodule
