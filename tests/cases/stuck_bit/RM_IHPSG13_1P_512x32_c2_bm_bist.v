// Coefficient macro model with one data bit stuck at 0 in the instance named by +stuck_macro.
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

  localparam int STUCK_BIT = 13;

  logic [31:0] memory [512];
  logic [31:0] read_data;
  logic [31:0] stuck_mask;
  string       target;
  string       name;
  string       path;

  // Only the named instance is faulty, so that exactly one fail flag is set.
  // A routed netlist keeps the macro as one escaped name (\u_coef_odd.u_mem ), which some
  // simulators print with its backslash and closing space, so both are dropped before the match.
  initial begin
    target = "u_port1.u_coef_odd";
    void'($value$plusargs("stuck_macro=%s", target));
    name = $sformatf("%m");
    path = "";
    for (int index = 0; index < name.len(); index++)
      if (name[index] != "\\" && name[index] != " ")
        path = {path, name.substr(index, index)};
    stuck_mask = '1;
    for (int start = 0; start + target.len() <= path.len(); start++)
      if (path.substr(start, start + target.len() - 1) == target)
        stuck_mask[STUCK_BIT] = 1'b0;
  end

  // PORT SELECT
  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ARRAY
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= ((memory[address] & ~mask) | (data & mask)) & stuck_mask;
      if (read)
        read_data <= ((memory[address] & ~mask) | (data & mask)) & stuck_mask;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
