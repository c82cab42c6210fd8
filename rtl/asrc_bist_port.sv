// Memory BIST collar of the partition's five macros.
module asrc_bist_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BIST BUS
  input  logic        mbist_en,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic        mbist_hi,
  input  logic [8:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_cmp,
  input  logic        mbist_clear,
  output logic [4:0]  mbist_fail,

  // MACRO BIST PORTS
  output logic        run,                  // mbist_en at the input register
  output logic        bist_en,              // A_BIST_EN
  output logic        guard,                // holds A_MEN and A_BIST_MEN low
  output logic        long_men,             // 512-word macros
  output logic        short_men,            // 256-word macros
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [47:0] bist_wdata_wide,
  output logic [31:0] bist_wdata_narrow,

  // CAPTURE REGISTERS
  input  logic [47:0] hist0_capture,
  input  logic [47:0] hist1_capture,
  input  logic [31:0] coef_even_capture,
  input  logic [31:0] coef_odd_capture,
  input  logic [31:0] stamp_capture
);

  // COLLAR CLOCK
  // Every register of the collar sits behind one gate, open from the cycle that mbist_en is
  // seen until the change guard has fallen after it. The controller holds the rest of the
  // BIST bus low while mbist_en is low, so nothing is lost while the gate is closed.
  logic changed;
  logic collar_load;
  logic collar_clk;

  assign collar_load = mbist_en || run || bist_en || changed;

  asrc_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (collar_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // INPUT REGISTERS
  logic men;
  logic hi;
  logic data;
  logic compare;
  logic fail_clear;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      hi <= 1'b0;
      bist_addr <= '0;
      data <= 1'b0;
      compare <= 1'b0;
      fail_clear <= 1'b0;
    end else begin
      run <= mbist_en;
      men <= mbist_men;
      bist_wen <= mbist_wen;
      bist_ren <= mbist_ren;
      hi <= mbist_hi;
      bist_addr <= mbist_addr;
      data <= mbist_data;
      compare <= mbist_cmp;
      fail_clear <= mbist_clear;
    end
  end

  // ENABLE CHANGE GUARD
  // A_BIST_EN follows the input register one cycle later, so a change is seen one cycle
  // ahead and both enables are held low in the cycle before and the cycle after it.
  assign guard = (run != bist_en) || changed;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      changed <= 1'b0;
    end else begin
      bist_en <= run;
      changed <= run != bist_en;
    end
  end

  assign long_men = men && !guard;
  assign short_men = men && !hi && !guard;
  assign bist_wdata_wide = {48{data}};
  assign bist_wdata_narrow = {32{data}};

  // COMPARE
  // Strobe and background are delayed two cycles, to the cycle in which the capture
  // registers hold the read data.
  logic [1:0] compare_delay;
  logic [1:0] data_delay;
  logic [1:0] hi_delay;
  logic       long_compare;
  logic       short_compare;
  logic [4:0] mismatch;

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_delay <= '0;
      data_delay <= '0;
      hi_delay <= '0;
    end else begin
      compare_delay <= {compare_delay[0], compare};
      data_delay <= {data_delay[0], data};
      hi_delay <= {hi_delay[0], hi};
    end
  end

  assign long_compare = compare_delay[1];
  assign short_compare = compare_delay[1] && !hi_delay[1];
  assign mismatch[0] = short_compare && hist0_capture != {48{data_delay[1]}};
  assign mismatch[1] = short_compare && hist1_capture != {48{data_delay[1]}};
  assign mismatch[2] = long_compare && coef_even_capture != {32{data_delay[1]}};
  assign mismatch[3] = long_compare && coef_odd_capture != {32{data_delay[1]}};
  assign mismatch[4] = short_compare && stamp_capture != {32{data_delay[1]}};

  // FAIL FLAGS
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else if (fail_clear) begin
      mbist_fail <= '0;
    end else begin
      mbist_fail <= mbist_fail | mismatch;
    end
  end

endmodule
