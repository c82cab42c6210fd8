// Word fault of one memory model, as the testbench plans it in asrc_fault_pkg.
module asrc_memory_fault (
  input logic       clk,
  input logic       bist_en,
  input logic       bist_men,
  input logic       bist_wen,
  input logic       bist_ren,
  input logic [8:0] bist_addr
);

  import asrc_fault_pkg::*;

  int   flag;                     // BIST_FAIL bit of the macro, -1 if it is none of the 20
  int   writes;
  logic running;
  bit   due;

  // The instance path keeps the RTL names in the RTL, in flattened designs and in netlists.
  function automatic int flag_of(string path);
    string macros [5] = '{"u_hist0.", "u_hist1.", "u_coef_even.", "u_coef_odd.", "u_stamp."};
    int    port;
    int    macro;
    port = -1;
    macro = -1;
    for (int index = 0; index + 7 <= path.len(); index++)
      if (path.substr(index, index + 5) == "u_port" && path[index + 6] >= "0" && path[index + 6] <= "3")
        port = path[index + 6] - "0";
    foreach (macros[m])
      for (int index = 0; index + macros[m].len() <= path.len(); index++)
        if (path.substr(index, index + macros[m].len() - 1) == macros[m])
          macro = m;
    if (port < 0 || macro < 0)
      return -1;
    return 5 * port + macro;
  endfunction

  initial begin
    flag = flag_of($sformatf("%m"));
    writes = 0;
    running = 1'b0;
    due = 1'b0;
  end

  // WRITES OF THE MARCH
  // A read that also writes is not counted, because it returns the written word.
  always @(posedge clk) begin
    if (bist_en === 1'b1 && running !== 1'b1)
      writes = 0;
    running = bist_en;
    if (flag >= 0 && memory_fault[flag].armed && bist_en === 1'b1 && bist_men === 1'b1 &&
        bist_wen === 1'b1 && bist_ren === 1'b0 && int'(bist_addr) == memory_fault[flag].address) begin
      writes++;
      if (writes == memory_fault[flag].write)
        due = 1'b1;
    end
  end

  // CORRUPTION
  // The word is flipped in the array of the kit's core beside this instance, on the falling
  // edge, once the write has landed and a clock before the next read.
  always @(negedge clk)
    if (due) begin
      u_core.memory[memory_fault[flag].address][memory_fault[flag].bit_index] =
        ~u_core.memory[memory_fault[flag].address][memory_fault[flag].bit_index];
      corrupted[flag]++;
      due = 1'b0;
    end

endmodule
