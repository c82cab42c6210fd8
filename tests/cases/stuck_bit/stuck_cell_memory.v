// Single-port memory with a BIST port and one cell stuck in the instance named by +stuck_macro.
module stuck_cell_memory #(
  parameter int WORDS         = 256,
  parameter int WIDTH         = 32,
  parameter int STUCK_ADDRESS = 0,
  parameter int STUCK_BIT     = 0,
  parameter bit STUCK_VALUE   = 1'b0
) (
  input                      A_CLK,
  input                      A_MEN,
  input                      A_WEN,
  input                      A_REN,
  input  [$clog2(WORDS)-1:0] A_ADDR,
  input  [WIDTH-1:0]         A_DIN,
  input                      A_DLY,
  output [WIDTH-1:0]         A_DOUT,
  input  [WIDTH-1:0]         A_BM,
  input                      A_BIST_CLK,
  input                      A_BIST_EN,
  input                      A_BIST_MEN,
  input                      A_BIST_WEN,
  input                      A_BIST_REN,
  input  [$clog2(WORDS)-1:0] A_BIST_ADDR,
  input  [WIDTH-1:0]         A_BIST_DIN,
  input  [WIDTH-1:0]         A_BIST_BM
);

  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] read_data;
  logic             faulty;
  int               stuck_value;            // STUCK_VALUE unless +stuck_value gives one
  string            target;
  string            name;
  string            path;

  // INSTANCE MATCH
  // A routed netlist keeps the macro as one escaped name (\u_stamp.u_mem ), which some
  // simulators print with its backslash and closing space, so both are dropped before the match.
  initial begin
    faulty = 1'b0;
    target = "";
    stuck_value = STUCK_VALUE;
    void'($value$plusargs("stuck_macro=%s", target));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    name = $sformatf("%m");
    path = "";
    for (int index = 0; index < name.len(); index++)
      if (name[index] != "\\" && name[index] != " ")
        path = {path, name.substr(index, index)};
    for (int start = 0; target.len() > 0 && start + target.len() <= path.len(); start++)
      if (path.substr(start, start + target.len() - 1) == target)
        faulty = 1'b1;
    if (faulty)
      $display("STUCK %s: word %0d bit %0d at %0d", path, STUCK_ADDRESS, STUCK_BIT, stuck_value[0]);
  end

  function automatic logic [WIDTH-1:0] cell_word(logic [$clog2(WORDS)-1:0] address);
    cell_word = memory[address];
    if (faulty && address == STUCK_ADDRESS)
      cell_word[STUCK_BIT] = stuck_value[0];
  endfunction

  // PORT SELECT
  wire                     clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                     enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                     write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                     read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [$clog2(WORDS)-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]         data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0]         mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ARRAY
  // A read in the cycle of a write returns the word being written, as the kit's model does,
  // so the stuck cell shows only on a read without a write.
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (cell_word(address) & ~mask) | (data & mask);
      if (read)
        read_data <= (cell_word(address) & ~mask) | (data & mask);
    end else if (enable && read) begin
      read_data <= cell_word(address);
    end
  end

  assign A_DOUT = read_data;

endmodule
