// Source select, gain and saturation of each output channel.
module asrc_mixer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [191:0] channel_in,     // held from start until done
  input  logic         window_valid,
  input  logic [7:0]   mask_in,
  input  logic [31:0]  select,
  input  logic [127:0] gain,
  output logic         done,
  output logic [191:0] sample,
  output logic [7:0]   mask
);

  // PASS CONTROL
  // Two multipliers take output channels 2k and 2k + 1 in issue cycle k.
  logic       issuing;
  logic [1:0] pair;
  logic [7:0] pass_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      pair <= '0;
      pass_mask <= '0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
      end else if (&pair) begin
        issuing <= 1'b0;
      end

      if (issuing) begin
        pair <= pair + 1'b1;
      end

      if (start) begin
        pass_mask <= window_valid ? mask_in : 8'd0;
      end
    end
  end

  // OPERAND SELECT
  // A muted channel multiplies zero, which rounds to zero.
  logic [3:0]         source [2];
  logic               operand_valid;
  logic [1:0]         operand_pair;
  logic signed [23:0] operand_sample [2];
  logic signed [15:0] operand_gain [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      source[side] = select[8*pair + 4*side +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_pair <= '0;
      for (int side = 0; side < 2; side++) begin
        operand_sample[side] <= '0;
        operand_gain[side] <= '0;
      end
    end else begin
      operand_valid <= issuing;
      operand_pair <= pair;
      for (int side = 0; side < 2; side++) begin
        if (source[side][3]) begin
          operand_sample[side] <= '0;
        end else begin
          operand_sample[side] <= channel_in[24*source[side][2:0] +: 24];
        end
        operand_gain[side] <= gain[32*pair + 16*side +: 16];
      end
    end
  end

  // PARTIAL PRODUCTS
  // The gain is split at bit 8 so that each half is a 24 x 8 product.
  logic               product_valid;
  logic [1:0]         product_pair;
  logic signed [31:0] upper_product [2];
  logic signed [31:0] lower_product [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_pair <= '0;
      for (int side = 0; side < 2; side++) begin
        upper_product[side] <= '0;
        lower_product[side] <= '0;
      end
    end else begin
      product_valid <= operand_valid;
      product_pair <= operand_pair;
      for (int side = 0; side < 2; side++) begin
        upper_product[side] <= operand_sample[side] * signed'(operand_gain[side][15:8]);
        lower_product[side] <= operand_sample[side] * signed'({1'b0, operand_gain[side][7:0]});
      end
    end
  end

  // FINAL ADD, ROUND AND SATURATE
  logic signed [39:0] total [2];
  logic [25:0]        scaled [2];
  logic [23:0]        rounded [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      total[side] = (40'(upper_product[side]) <<< 8) + 40'(lower_product[side]) + 40'sd8192;
      scaled[side] = total[side][39:14];
      if (scaled[side][25:23] == {3{scaled[side][25]}}) begin
        rounded[side] = scaled[side][23:0];
      end else if (scaled[side][25]) begin
        rounded[side] = 24'h800000;
      end else begin
        rounded[side] = 24'h7fffff;
      end
    end
  end

  // OUTPUT
  logic last_pair;

  assign last_pair = product_valid && (&product_pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      sample <= '0;
      mask <= '0;
    end else begin
      done <= last_pair;
      for (int channel = 0; channel < 8; channel++) begin
        if (product_valid && product_pair == 2'(channel / 2)) begin
          sample[24*channel +: 24] <= rounded[channel % 2];
        end
        if (last_pair) begin
          mask[channel] <= !select[4*channel+3] && pass_mask[select[4*channel +: 3]];
        end
      end
    end
  end

endmodule
