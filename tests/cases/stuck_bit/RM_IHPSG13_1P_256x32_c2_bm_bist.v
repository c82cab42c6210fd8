// Time-stamp macro model with one cell stuck at 1, or at +stuck_value, in the instance named by +stuck_macro.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  stuck_cell_memory #(
    .WORDS         (256),
    .WIDTH         (32),
    .STUCK_ADDRESS (91),
    .STUCK_BIT     (22),
    .STUCK_VALUE   (1'b1)
  ) u_array (.*);

endmodule
