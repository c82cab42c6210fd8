// Upstream frame capture, credit count and broadcast to the four partitions.
module asrc_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // UPSTREAM INPUT
  input  logic         up_valid,
  output logic         up_ready,
  input  logic [191:0] up_sample,
  input  logic [7:0]   up_mask,
  input  logic [31:0]  up_timestamp,

  // BROADCAST
  output logic         bc_valid [4],
  output logic [191:0] bc_sample [4],
  output logic [7:0]   bc_mask [4],
  output logic [31:0]  bc_timestamp [4],
  input  logic         bc_done [4],

  // BIST INTERLOCK
  input  logic         bist_hold,      // run pending or running from the next edge
  output logic         credits_full
);

  logic         take;
  logic         capture_valid;
  logic [191:0] capture_sample;
  logic [7:0]   capture_mask;
  logic [31:0]  capture_timestamp;
  logic         done_seen [4];
  logic         live;           // out of reset since the last edge
  logic         capture_load;
  logic         capture_clk;
  logic         facing_load;
  logic [3:0]   facing_clk;
  logic [2:0]   credit [4];
  logic [2:0]   credit_next [4];
  logic [3:0]   credit_left;
  logic [3:0]   credit_all;

  assign take = up_valid && up_ready;

  // CAPTURE REGISTER
  // The frame loads on an accepted frame. up_valid reaches only the gate's enable pin, so it
  // drives no enable across 232 bits on its short input budget.
  //
  // Every gate of this file is also open during the reset and the cycle after it, because the
  // simulator applies an asynchronous reset only on an edge of the reset or of the clock, and a
  // reset held low from time zero has no edge of its own. A register gives that term, since the
  // reset net reaches the gates late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  assign capture_load = take || !live;

  asrc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= take;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_sample    <= '0;
      capture_mask      <= '0;
      capture_timestamp <= '0;
    end else begin
      capture_sample    <= up_sample;
      capture_mask      <= up_mask;
      capture_timestamp <= up_timestamp;
    end
  end

  assign facing_load = capture_valid || !live;

  for (genvar port = 0; port < 4; port++) begin : g_port

    // FACING REGISTERS
    // One gate for each partition, so that each stands by its own facing registers.
    asrc_clock_gate u_facing_gate (
      .clk         (clk),
      .enable      (facing_load),
      .test_enable (scan_en),
      .gated_clk   (facing_clk[port])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bc_valid[port]  <= 1'b0;
        done_seen[port] <= 1'b0;
      end else begin
        bc_valid[port]  <= capture_valid;
        done_seen[port] <= bc_done[port];
      end
    end

    always_ff @(posedge facing_clk[port] or negedge rst_n) begin
      if (!rst_n) begin
        bc_sample[port]    <= '0;
        bc_mask[port]      <= '0;
        bc_timestamp[port] <= '0;
      end else begin
        bc_sample[port]    <= capture_sample;
        bc_mask[port]      <= capture_mask;
        bc_timestamp[port] <= capture_timestamp;
      end
    end

    // CREDITS
    assign credit_next[port] = credit[port] - {2'b00, take} + {2'b00, done_seen[port]};
    assign credit_left[port] = credit_next[port] != 3'd0;
    assign credit_all[port]  = credit[port] == 3'd4;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[port] <= 3'd4;
      end else begin
        credit[port] <= credit_next[port];
      end
    end

  end

  // UPSTREAM READY
  // Ready looks at the credits after this edge, so the frame taken now is already counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_ready <= 1'b0;
    end else begin
      up_ready <= &credit_left && !bist_hold;
    end
  end

  assign credits_full = &credit_all;

endmodule
