// Memory BIST controller running March C- on the twenty macros of the four partitions.
module asrc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // START AND INTERLOCK
  input  logic        bist_start,          // pin, started on a rising edge
  input  logic        axi_request,         // one-cycle start from the register file
  input  logic [3:0]  port_enable,
  input  logic [3:0]  port_idle,
  input  logic        credits_full,
  input  logic        readback_busy,
  output logic        accept,
  output logic        busy,
  output logic        hold,

  // RESULTS
  output logic        done,
  output logic        fail,
  output logic        refused,
  output logic [19:0] flags,

  // PARTITION BUS
  output logic        mbist_en [4],
  output logic        mbist_men [4],
  output logic        mbist_wen [4],
  output logic        mbist_ren [4],
  output logic        mbist_hi [4],
  output logic [8:0]  mbist_addr [4],
  output logic        mbist_data [4],
  output logic        mbist_cmp [4],
  output logic        mbist_clear [4],
  input  logic [4:0]  mbist_fail [4]
);

  // Cycles spent in each phase around the march. Settling lets a coefficient write accepted
  // just before the start reach its macro before the enable changes, and draining covers
  // the compare pipeline of the collar and the facing registers on both sides.
  localparam logic [4:0] SETTLE_CYCLES  = 5'd16;
  localparam logic [4:0] ENABLE_CYCLES  = 5'd4;
  localparam logic [4:0] DRAIN_CYCLES   = 5'd16;
  localparam logic [4:0] DISABLE_CYCLES = 5'd4;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE
  } state_t;

  state_t      state;
  logic [4:0]  timer;
  logic [2:0]  element;
  logic        second;
  logic [8:0]  address;
  logic        start_seen;
  logic        request;
  logic        read_op;
  logic        write_op;
  logic        data_bit;
  logic        last_op;
  logic        last_address;
  logic        next_down;
  logic        timer_done;
  logic [4:0]  fail_seen [4];

  // CLOCK GATES
  // Each gate is also open during the reset and the cycle after it, so that the simulator
  // applies a reset that is held low from time zero. A register gives that term, since the
  // reset net reaches the gates late.
  logic        live;              // out of reset since the last edge
  logic        march_load;
  logic        bus_load;
  logic        march_clk;
  logic [3:0]  bus_clk;

  // START
  assign request = (bist_start && !start_seen) || axi_request;
  assign accept  = request && !busy && port_enable == 4'b0000 && &port_idle;
  assign busy    = state != IDLE;
  assign hold    = busy || accept;

  // MARCH C- ELEMENTS
  // up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  assign read_op  = element != 3'd0 && !second;
  assign write_op = element == 3'd0 || (element != 3'd5 && second);
  assign last_op  = element == 3'd0 || element == 3'd5 || second;

  always_comb begin
    unique case (element)
      3'd1, 3'd3: data_bit = second;
      3'd2, 3'd4: data_bit = !second;
      default:    data_bit = 1'b0;
    endcase
  end

  assign last_address = (element == 3'd3 || element == 3'd4) ? address == 9'd0 : address == 9'd511;
  assign next_down    = element == 3'd2 || element == 3'd3;
  assign timer_done   = timer == 5'd0;

  // OUT OF RESET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (accept) begin
            state <= PENDING;
            timer <= SETTLE_CYCLES - 5'd1;
          end
        end
        PENDING: begin
          if (!timer_done) begin
            timer <= timer - 5'd1;
          end else if (credits_full && !readback_busy) begin
            state <= ENABLE;
            timer <= ENABLE_CYCLES - 5'd1;
          end
        end
        ENABLE: begin
          timer <= timer - 5'd1;
          if (timer_done) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (last_op && last_address && element == 3'd5) begin
            state <= DRAIN;
            timer <= DRAIN_CYCLES - 5'd1;
          end
        end
        DRAIN: begin
          timer <= timer - 5'd1;
          if (timer_done) begin
            state <= DISABLE;
            timer <= DISABLE_CYCLES - 5'd1;
          end
        end
        default: begin
          timer <= timer - 5'd1;
          if (timer_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // MARCH POSITION
  // Element, operation and address move only in the march and on the edge that starts it.
  assign march_load = state == MARCH || (state == ENABLE && timer_done) || !live;

  asrc_clock_gate u_march_gate (
    .clk         (clk),
    .enable      (march_load),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      second  <= 1'b0;
      address <= '0;
    end else if (state == ENABLE && timer_done) begin
      element <= 3'd0;
      second  <= 1'b0;
      address <= 9'd0;
    end else if (state == MARCH) begin
      if (!last_op) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= (element == 3'd3 || element == 3'd4) ? address - 9'd1 : address + 9'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= next_down ? 9'd511 : 9'd0;
        end
      end
    end
  end

  // RESULTS
  // Flags are taken once the drain has passed the last compare back to the top. The results
  // stay on the free clock with the start detector, because accept comes from the bist_start
  // pin and on a gate's enable it was the top's worst setup path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b1;    // a pin held high through reset starts nothing
      done       <= 1'b0;
      fail       <= 1'b0;
      refused    <= 1'b0;
      flags      <= '0;
    end else begin
      start_seen <= bist_start;
      if (accept) begin
        done    <= 1'b0;
        fail    <= 1'b0;
        refused <= 1'b0;
        flags   <= '0;
      end else begin
        if (bist_start && !start_seen) begin
          refused <= 1'b1;
        end
        if (state == DRAIN && timer_done) begin
          flags <= {fail_seen[3], fail_seen[2], fail_seen[1], fail_seen[0]};
          fail  <= |{fail_seen[3], fail_seen[2], fail_seen[1], fail_seen[0]};
        end
        if (state == DISABLE && timer_done) begin
          done <= 1'b1;
        end
      end
    end
  end

  // The facing registers hold while the controller is idle, since the march position and
  // every strobe term then stand still.
  assign bus_load = busy || !live;

  for (genvar port = 0; port < 4; port++) begin : g_port

    // FACING REGISTERS
    asrc_clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (bus_load),
      .test_enable (scan_en),
      .gated_clk   (bus_clk[port])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_seen[port] <= '0;
      end else begin
        fail_seen[port] <= mbist_fail[port];
      end
    end

    always_ff @(posedge bus_clk[port] or negedge rst_n) begin
      if (!rst_n) begin
        mbist_en[port]    <= 1'b0;
        mbist_men[port]   <= 1'b0;
        mbist_wen[port]   <= 1'b0;
        mbist_ren[port]   <= 1'b0;
        mbist_hi[port]    <= 1'b0;
        mbist_addr[port]  <= '0;
        mbist_data[port]  <= 1'b0;
        mbist_cmp[port]   <= 1'b0;
        mbist_clear[port] <= 1'b0;
      end else begin
        mbist_en[port]    <= state == ENABLE || state == MARCH || state == DRAIN;
        mbist_men[port]   <= state == MARCH;
        mbist_wen[port]   <= state == MARCH && write_op;
        mbist_ren[port]   <= state == MARCH && read_op;
        mbist_hi[port]    <= address[8];
        mbist_addr[port]  <= address;
        mbist_data[port]  <= data_bit;
        mbist_cmp[port]   <= state == MARCH && read_op;
        mbist_clear[port] <= state == ENABLE && timer == ENABLE_CYCLES - 5'd1;
      end
    end

  end

endmodule
