// Coefficient macro model with one cell stuck at 0, or at +stuck_value, in the instance named by +stuck_macro.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  stuck_cell_memory #(
    .WORDS         (512),
    .WIDTH         (32),
    .STUCK_ADDRESS (467),
    .STUCK_BIT     (13),
    .STUCK_VALUE   (1'b0)
  ) u_array (.*);

endmodule
