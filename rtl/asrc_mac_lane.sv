// One multiply-accumulate lane of the polyphase interpolator.
module asrc_mac_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [23:0] sample,
  input  logic signed [17:0] coefficient,
  input  logic               partial_load, // operands valid, partial products stage
  input  logic               product_load, // final add stage
  input  logic               accumulate,   // any product, in the accumulate cycle
  input  logic               first,        // first product of a result, in the accumulate cycle
  input  logic               gain_round,   // with first, a gain product rounded at bit 14
  output logic signed [47:0] sum
);

  logic signed [32:0] upper_product;
  logic signed [32:0] lower_product;
  logic signed [41:0] product;

  // STAGE CLOCKS
  logic partial_clk;
  logic product_clk;
  logic sum_clk;

  asrc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  asrc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  asrc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // PARTIAL PRODUCTS
  // The coefficient is split at bit 9 so that each half is a 24 x 9 product that fits a cycle.
  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_product <= '0;
      lower_product <= '0;
    end else begin
      upper_product <= sample * signed'(coefficient[17:9]);
      lower_product <= sample * signed'({1'b0, coefficient[8:0]});
    end
  end

  // FINAL ADD
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (42'(upper_product) <<< 9) + 42'(lower_product);
    end
  end

  // ACCUMULATE
  // A result starts from half of its rounding step, so that rounding needs no adder of its
  // own. A filter result is rounded at bit 17 and a gain product at bit 14.
  logic signed [47:0] round_half;

  assign round_half = gain_round ? 48'sd8192 : 48'sd65536;

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (first) begin
      sum <= round_half + 48'(product);
    end else begin
      sum <= sum + 48'(product);
    end
  end

endmodule
