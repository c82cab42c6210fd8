// Coefficient memory of 512 words of 32 bits, two taps per word.
module asrc_sram_512x32 (
  input  logic             clk,
  input  logic             bist_en,        // A_BIST_EN, selects the BIST port
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [8:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0] bist_addr,
  input  logic [31:0] bist_wdata
);

  // A_DLY stays high as the datasheet asks; both clocks take the core clock
  // because the Liberty times A_DOUT from A_CLK even for BIST reads.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
