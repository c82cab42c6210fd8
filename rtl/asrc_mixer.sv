// Source select, gain and output mask of each output channel.
module asrc_mixer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [191:0]           channel_in,     // held from start until done
  input  logic                   window_valid,   // held from start until done
  input  logic [7:0]             mask_in,        // held from start until done
  input  logic [31:0]            select,
  input  logic [127:0]           gain,

  // LANE PRODUCTS
  output logic                   issue,
  output logic [LANES-1:0][23:0] issue_sample,
  output logic [LANES-1:0][15:0] issue_gain,
  input  logic                   product_valid,
  input  logic [LANES-1:0][23:0] product,

  // RESULT
  output logic                   done,
  output logic [191:0]           sample,
  output logic [7:0]             mask
);

  localparam int ROUNDS = 8 / LANES;
  localparam int ROUND_BITS = $clog2(ROUNDS);

  // ISSUE CONTROL
  // Round k issues output channels k * LANES to k * LANES + LANES - 1, the first round in the
  // start cycle.
  logic                  issuing;
  logic [ROUND_BITS-1:0] issue_round;

  assign issue = start || issuing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_round <= '0;
    end else begin
      if (issue && (&issue_round)) begin
        issuing <= 1'b0;
      end else if (start) begin
        issuing <= 1'b1;
      end

      if (issue) begin
        issue_round <= issue_round + 1'b1;
      end
    end
  end

  // SOURCE AND GAIN SELECT
  // A muted channel takes a zero gain, which rounds to zero.
  logic [2:0] issue_channel [LANES];
  logic [3:0] source [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign issue_channel[lane] = 3'(issue_round) * 3'(LANES) + 3'(lane);
    assign source[lane] = select[4*issue_channel[lane] +: 4];
    assign issue_sample[lane] = channel_in[24*source[lane][2:0] +: 24];
    assign issue_gain[lane] = source[lane][3] ? 16'd0 : gain[16*issue_channel[lane] +: 16];
  end

  // OUTPUT MASK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (issue) begin
      for (int lane = 0; lane < LANES; lane++) begin
        mask[issue_channel[lane]] <= !source[lane][3] && window_valid && mask_in[source[lane][2:0]];
      end
    end
  end

  // OUTPUT SAMPLES
  // Products return in issue order, one round per cycle, and each round's channels have their
  // own gate.
  logic [ROUND_BITS-1:0] product_round;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_round <= '0;
      done <= 1'b0;
    end else begin
      if (product_valid) begin
        product_round <= product_round + 1'b1;
      end

      done <= product_valid && (&product_round);
    end
  end

  for (genvar round = 0; round < ROUNDS; round++) begin : g_round
    logic                   round_load;
    logic                   round_clk;
    logic [LANES-1:0][23:0] result;

    assign round_load = product_valid && product_round == ROUND_BITS'(round);

    asrc_clock_gate u_round_gate (
      .clk         (clk),
      .enable      (round_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk or negedge rst_n) begin
      if (!rst_n) begin
        result <= '0;
      end else begin
        result <= product;
      end
    end

    assign sample[24*LANES*round +: 24*LANES] = result;
  end

endmodule
