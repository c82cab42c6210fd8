// Testbench of coefficient writes that meet a core reset, an AXI reset or both, with the partitions' resets skewed.
module asrc_coef_reset_tb;

  import asrc_model_pkg::*;

  localparam real CORE_PERIOD   = 8.680;
  localparam int  WORD          = 300;       // coefficient word under test
  localparam int  NEXT_WORD     = 301;       // written by the first transfer after a reset
  localparam int  LAST_OFFSET   = 8;         // offsets 0 to 8 of the synchronized reset after W
  localparam int  LOW_CYCLES [2] = '{10, 4}; // core cycles with the pin low
  localparam int  TIMEOUT       = 400;       // core cycles for one handshake or response
  localparam real STREAM_PERIOD [4] = '{13.333, 20.000, 33.670, 53.872};   // ns

`include "asrc_top_instance.svh"

`include "asrc_bench_support.svh"

  // EDGE NUMBERS
  // Edge E is the core edge at which cycle reads E. After it, cycle holds E + 1, so at the
  // following falling edge the last rising edge is cycle - 1.
  task automatic after_edge(longint number);
    while (cycle < number + 1)
      @(negedge core_clk);
  endtask

  // The AXI clock rises on core edges of one parity, found once after reset.
  longint axi_parity;

  function automatic longint next_axi_edge(longint number);
    return number % 2 == axi_parity ? number : number + 1;
  endfunction

  // AXI MASTER
  // Requests change on falling core edges, between the AXI edges that sample them. The
  // handshake edge is recorded. A transfer that gets no handshake or no response within
  // TIMEOUT cycles sets stuck, and every later transfer returns X at once until recover
  // has put the slave back with an AXI reset.
  //
  // The master synchronizes axi_rst_n as the slave does, and a transfer that its reset meets
  // is dropped with X as its result, since the slave never answers it. The check comes one
  // AXI edge after that reset asserts, while the slave holds its ready signals low.
  longint handshake_edge;
  bit     stuck;
  bit     cut;
  logic   master_stage;
  logic   master_reset_n;

  always @(posedge axi_clk) begin
    master_stage   <= axi_rst_n;
    master_reset_n <= master_stage;
  end

  typedef enum {WRITE_REQUEST, WRITE_RESPONSE, READ_REQUEST, READ_RESPONSE} axi_handshake_t;

  function automatic bit handshake_seen(axi_handshake_t handshake);
    unique case (handshake)
      WRITE_REQUEST:  return s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      WRITE_RESPONSE: return s_axi_bvalid === 1'b1;
      READ_REQUEST:   return s_axi_arready === 1'b1;
      default:        return s_axi_rvalid === 1'b1;
    endcase
  endfunction

  // Where the master's reset or the timeout comes before the handshake, every request is taken
  // down at the next falling core edge and taken returns 0.
  task automatic wait_handshake(axi_handshake_t handshake, longint since, string what, output bit taken);
    taken = 0;
    forever begin
      @(posedge axi_clk);
      if (handshake_seen(handshake)) begin
        taken = 1;
        return;
      end
      if (master_reset_n === 1'b0) begin
        cut = 1;
        break;
      end
      if (cycle > since + TIMEOUT) begin
        fail($sformatf("%s: no answer within %0d core cycles", what, TIMEOUT));
        stuck = 1;
        break;
      end
    end
    @(negedge core_clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endtask

  task automatic axi_write(logic [15:0] addr, logic [31:0] data, output logic [1:0] resp);
    bit taken;
    resp = 'x;
    cut = 0;
    if (stuck)
      return;
    @(negedge core_clk);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    wait_handshake(WRITE_REQUEST, cycle, $sformatf("write of 0x%08h to 0x%04h", data, addr), taken);
    if (!taken)
      return;
    handshake_edge = cycle;
    @(negedge core_clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    wait_handshake(WRITE_RESPONSE, handshake_edge, $sformatf("response to the write of 0x%08h to 0x%04h", data, addr),
                   taken);
    if (!taken)
      return;
    resp = s_axi_bresp;
    @(negedge core_clk);
    s_axi_bready = 0;
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit taken;
    data = 'x;
    resp = 'x;
    cut = 0;
    if (stuck)
      return;
    @(negedge core_clk);
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    wait_handshake(READ_REQUEST, cycle, $sformatf("read of 0x%04h", addr), taken);
    if (!taken)
      return;
    handshake_edge = cycle;
    @(negedge core_clk);
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    wait_handshake(READ_RESPONSE, handshake_edge, $sformatf("response to the read of 0x%04h", addr), taken);
    if (!taken)
      return;
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(negedge core_clk);
    s_axi_rready = 0;
  endtask

  // The AXI reset clears COEF_CTRL, which is written again.
  task automatic recover();
    if (!stuck)
      return;
    @(negedge core_clk);
    axi_rst_n = 0;
    wait_cycles(6);
    @(negedge core_clk);
    axi_rst_n = 1;
    wait_cycles(8);
    stuck = 0;
    write_expect(ADDR_COEF_CTRL, 32'h1F);
  endtask

  task automatic write_expect(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (!stuck && resp !== RESP_OKAY)
      fail($sformatf("write of 0x%08h to 0x%04h: response %0d", data, addr, resp));
  endtask

  // COEFFICIENT MEMORY MODELS
  // Word c is phase c >> 5 and word c mod 32 of that phase, kept in u_coef_even or u_coef_odd
  // at (phase / 2) * 32 + (c mod 32), as the specification's coefficient table gives.
  function automatic logic [31:0] peek(int port, int word);
    int phase;
    int address;
    phase = word >> 5;
    address = (phase / 2) * 32 + word % 32;
    unique case ({port[1:0], phase[0]})
      3'b000: return dut.u_port0.u_coef_even.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3'b001: return dut.u_port0.u_coef_odd.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3'b010: return dut.u_port1.u_coef_even.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3'b011: return dut.u_port1.u_coef_odd.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3'b100: return dut.u_port2.u_coef_even.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3'b101: return dut.u_port2.u_coef_odd.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3'b110: return dut.u_port3.u_coef_even.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_port3.u_coef_odd.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  // What every word of every port must hold, X where nothing was written yet.
  logic [31:0] expected [4][1024];

  // Returns the number of words, other than WORD and NEXT_WORD, that differ from the expectation.
  function automatic int other_words_changed(int port);
    int changed;
    changed = 0;
    for (int word = 0; word < 1024; word++)
      if (word != WORD && word != NEXT_WORD && peek(port, word) !== expected[port][word])
        changed++;
    return changed;
  endfunction

  function automatic string signed_text(longint value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // RESET PROBES
  // The top's synchronized core reset and each partition's, sampled at every falling edge,
  // with the rising edge at which each asserted and released.
  logic   top_reset_n;
  logic   port_reset_n [4];
  longint top_assert;
  longint top_release;
  longint port_assert [4];
  longint port_release [4];
  logic   top_reset_last;
  logic   port_reset_last [4];

  assign top_reset_n = dut.core_reset_n;
  assign port_reset_n[0] = dut.u_port0.core_reset_n;
  assign port_reset_n[1] = dut.u_port1.core_reset_n;
  assign port_reset_n[2] = dut.u_port2.core_reset_n;
  assign port_reset_n[3] = dut.u_port3.core_reset_n;

  always @(negedge core_clk) begin
    if (top_reset_last === 1'b1 && top_reset_n === 1'b0)
      top_assert = cycle - 1;
    if (top_reset_last === 1'b0 && top_reset_n === 1'b1)
      top_release = cycle - 1;
    top_reset_last = top_reset_n;
    for (int i = 0; i < 4; i++) begin
      if (port_reset_last[i] === 1'b1 && port_reset_n[i] === 1'b0)
        port_assert[i] = cycle - 1;
      if (port_reset_last[i] === 1'b0 && port_reset_n[i] === 1'b1)
        port_release[i] = cycle - 1;
      port_reset_last[i] = port_reset_n[i];
    end
  end

  // SKEW
  // A copy of the pin one core period late is sampled by a first stage of the testbench's own,
  // which is forced onto the first stage of the top's synchronizer for skew -1 (the partitions
  // assert one edge ahead of the top) or of the four partitions' for skew +1. Their pins are
  // one net with the top's, which a force on a synchronizer's input would delay as a whole.
  logic core_rst_late;
  logic late_stage1;

  always @(core_rst_n)
    core_rst_late <= #(CORE_PERIOD) core_rst_n;

  always @(posedge core_clk)
    late_stage1 <= core_rst_late;

  task automatic apply_skew(int skew);
    if (skew < 0) begin
      force dut.u_core_reset_sync.stage1 = late_stage1;
    end else if (skew > 0) begin
      force dut.u_port0.u_core_reset.stage1 = late_stage1;
      force dut.u_port1.u_core_reset.stage1 = late_stage1;
      force dut.u_port2.u_core_reset.stage1 = late_stage1;
      force dut.u_port3.u_core_reset.stage1 = late_stage1;
    end
  endtask

  task automatic remove_skew();
    release dut.u_core_reset_sync.stage1;
    release dut.u_port0.u_core_reset.stage1;
    release dut.u_port1.u_core_reset.stage1;
    release dut.u_port2.u_core_reset.stage1;
    release dut.u_port3.u_core_reset.stage1;
  endtask

  // HANDSHAKE LATENCY
  // Core edges from the first AXI edge that sees a write request to its handshake, measured
  // on every ordinary coefficient write while the block is idle. The case write is placed by
  // this figure, and its own handshake edge is checked against it.
  longint request_edge;
  int     latency;

  task automatic timed_write(logic [15:0] addr, logic [31:0] data, output logic [1:0] resp);
    request_edge = next_axi_edge(cycle + 2);
    after_edge(request_edge - 2);
    axi_write(addr, data, resp);
  endtask

  // ORDINARY WRITE AND READ
  // The word is written to every port and read back from each, over AXI and from the models.
  int ordinary_errors;

  task automatic ordinary_load(logic [31:0] data);
    logic [1:0]  resp;
    logic [31:0] value;
    int          errors_before;
    errors_before = errors;
    timed_write(ADDR_COEF_WINDOW + 16'(4 * WORD), data, resp);
    if (!stuck) begin
      if (resp !== RESP_OKAY)
        fail($sformatf("ordinary write of 0x%08h: response %0d", data, resp));
      if (latency == 0)
        latency = int'(handshake_edge - request_edge);
      else if (handshake_edge - request_edge != latency)
        fail($sformatf("ordinary write: handshake %0d edges after the request, earlier %0d", handshake_edge -
                       request_edge, latency));
    end
    for (int i = 0; i < 4; i++)
      expected[i][WORD] = data;
    for (int i = 0; i < 4; i++) begin
      write_expect(ADDR_COEF_CTRL, {26'h0, 2'(i), 4'hF});
      axi_read(ADDR_COEF_WINDOW + 16'(4 * WORD), value, resp);
      if (!stuck && (resp !== RESP_OKAY || value !== data))
        fail($sformatf("ordinary read, port %0d: 0x%08h with response %0d, expected 0x%08h", i, value, resp, data));
      if (peek(i, WORD) !== data)
        fail($sformatf("ordinary write, port %0d: the memory holds 0x%08h, expected 0x%08h", i, peek(i, WORD), data));
    end
    write_expect(ADDR_COEF_CTRL, 32'h1F);
    recover();
    if (errors != errors_before)
      ordinary_errors++;
  endtask

  // WRITES AT THE MACROS
  // The edges, counted from W, at which each port's macro that holds the word is written at
  // its address while a case runs.
  localparam int WORD_PHASE   = WORD >> 5;
  localparam int WORD_ADDRESS = (WORD_PHASE / 2) * 32 + WORD % 32;

  function automatic bit macro_written(int port);
    unique case ({port[1:0], WORD_PHASE[0]})
      3'b000: return dut.u_port0.u_coef_even.u_mem.A_MEN === 1'b1 && dut.u_port0.u_coef_even.u_mem.A_WEN === 1'b1
                    && dut.u_port0.u_coef_even.u_mem.A_ADDR === 9'(WORD_ADDRESS);
      3'b001: return dut.u_port0.u_coef_odd.u_mem.A_MEN === 1'b1 && dut.u_port0.u_coef_odd.u_mem.A_WEN === 1'b1
                    && dut.u_port0.u_coef_odd.u_mem.A_ADDR === 9'(WORD_ADDRESS);
      3'b010: return dut.u_port1.u_coef_even.u_mem.A_MEN === 1'b1 && dut.u_port1.u_coef_even.u_mem.A_WEN === 1'b1
                    && dut.u_port1.u_coef_even.u_mem.A_ADDR === 9'(WORD_ADDRESS);
      3'b011: return dut.u_port1.u_coef_odd.u_mem.A_MEN === 1'b1 && dut.u_port1.u_coef_odd.u_mem.A_WEN === 1'b1
                    && dut.u_port1.u_coef_odd.u_mem.A_ADDR === 9'(WORD_ADDRESS);
      3'b100: return dut.u_port2.u_coef_even.u_mem.A_MEN === 1'b1 && dut.u_port2.u_coef_even.u_mem.A_WEN === 1'b1
                    && dut.u_port2.u_coef_even.u_mem.A_ADDR === 9'(WORD_ADDRESS);
      3'b101: return dut.u_port2.u_coef_odd.u_mem.A_MEN === 1'b1 && dut.u_port2.u_coef_odd.u_mem.A_WEN === 1'b1
                    && dut.u_port2.u_coef_odd.u_mem.A_ADDR === 9'(WORD_ADDRESS);
      3'b110: return dut.u_port3.u_coef_even.u_mem.A_MEN === 1'b1 && dut.u_port3.u_coef_even.u_mem.A_WEN === 1'b1
                    && dut.u_port3.u_coef_even.u_mem.A_ADDR === 9'(WORD_ADDRESS);
      default: return dut.u_port3.u_coef_odd.u_mem.A_MEN === 1'b1 && dut.u_port3.u_coef_odd.u_mem.A_WEN === 1'b1
                     && dut.u_port3.u_coef_odd.u_mem.A_ADDR === 9'(WORD_ADDRESS);
    endcase
  endfunction

  bit     case_open;
  longint write_edge;
  string  macro_writes [4];

  always @(posedge core_clk)
    if (case_open)
      for (int i = 0; i < 4; i++)
        if (macro_written(i))
          macro_writes[i] = {macro_writes[i], " W", signed_text(cycle - write_edge)};

  // ONE CASE
  // W is the edge of the write's handshake, and the top's synchronized reset asserts at edge
  // W + offset. Its synchronizer first samples the pin low one edge earlier, so its input
  // falls between edges W + offset - 2 and W + offset - 1, and the pin one core period before
  // that for skew -1. With next_write, a write of another word to NEXT_WORD is requested as
  // soon as the write is answered, and it must not take the place of the word in flight. The
  // read of the word from port 1 is requested once the pin is high again, so that it is taken
  // at the first edge at which the block accepts a transfer.
  int cases;
  int okay_cases;
  int slverr_cases;
  int case_errors;

  function automatic string word_text(logic [31:0] value, logic [31:0] new_value, logic [31:0] old_value);
    return value === new_value ? "new" : value === old_value ? "old" : $sformatf("0x%08h", value);
  endfunction

  function automatic string response_text(logic [1:0] resp);
    return resp === RESP_OKAY ? "OKAY" : resp === RESP_SLVERR ? "SLVERR" : "none";
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // The core reset edges that the probes saw against those that the case placed: the top's
  // synchronized reset asserted at W + offset for low_cycles edges, and each partition's skew
  // edges after it.
  function automatic void check_core_reset_edges(string name, int offset, int skew, int low_cycles);
    if (top_assert - write_edge != offset)
      fail($sformatf("%s: the top's core reset asserted at W%s", name, signed_text(top_assert - write_edge)));
    if (top_release - top_assert != low_cycles)
      fail($sformatf("%s: the top's core reset held for %0d edges", name, top_release - top_assert));
    for (int i = 0; i < 4; i++)
      if (port_assert[i] - top_assert != skew || port_release[i] - top_release != skew)
        fail($sformatf("%s: port %0d reset from W%s to W%s, the top's from W%s to W%s", name, i,
                       signed_text(port_assert[i] - write_edge), signed_text(port_release[i] - write_edge),
                       signed_text(top_assert - write_edge), signed_text(top_release - write_edge)));
  endfunction

  // The four ports' words in a case line.
  function automatic string ports_text(logic [31:0] words [4], logic [31:0] new_word, logic [31:0] old_word);
    string text;
    text = "";
    for (int i = 0; i < 4; i++)
      text = {text, $sformatf(" port%0d %s", i, word_text(words[i], new_word, old_word))};
    return text;
  endfunction

  // The end of a case line: the edges at which the memories took the word, a hang and a
  // mismatch.
  function automatic string writes_text(bit hung, bit mismatch);
    string text;
    if (macro_writes[0] == macro_writes[1] && macro_writes[0] == macro_writes[2] && macro_writes[0] == macro_writes[3])
      text = {", written at", macro_writes[0] == "" ? " no edge" : macro_writes[0]};
    else begin
      text = "";
      for (int i = 0; i < 4; i++)
        text = {text, $sformatf(", port%0d written at%s", i, macro_writes[i] == "" ? " no edge" : macro_writes[i])};
    end
    return {text, hung ? ", a transfer hung" : "", mismatch ? "  MISMATCH" : ""};
  endfunction

  task automatic run_case(int offset, int skew, int low_cycles, bit next_write, logic [31:0] old_word,
                          logic [31:0] new_word, logic [31:0] next_word);
    longint      pin_edge;
    longint      next_edge;
    logic [1:0]  resp;
    logic [1:0]  next_resp;
    logic [1:0]  read_resp [4];
    logic [31:0] read_word [4];
    logic [31:0] memory_word [4];
    logic [1:0]  next_read_resp [4];
    logic [31:0] next_read_word [4];
    logic [31:0] next_memory_word [4];
    logic [31:0] next_old [4];
    logic [31:0] want;
    logic [31:0] next_want [4];
    int          changed [4];
    int          errors_before;
    bit          pin_high;
    bit          case_stuck;
    string       name;
    string       line;

    name = $sformatf("offset %0d, skew %s, pin low %0d, then %s", offset, signed_text(skew), low_cycles,
                     next_write ? "write" : "read");
    errors_before = errors;
    cases++;
    top_assert = -1;
    top_release = -1;
    for (int i = 0; i < 4; i++) begin
      port_assert[i] = -1;
      port_release[i] = -1;
      macro_writes[i] = "";
      next_old[i] = expected[i][NEXT_WORD];
    end

    apply_skew(skew);
    request_edge = next_axi_edge(cycle + 12);
    write_edge = request_edge + latency;
    pin_edge = write_edge + offset - 2 - (skew < 0 ? 1 : 0);
    pin_high = 0;
    case_open = 1;
    fork
      begin
        after_edge(pin_edge);
        core_rst_n = 0;
        repeat (low_cycles)
          @(negedge core_clk);
        core_rst_n = 1;
        pin_high = 1;
      end
    join_none
    after_edge(request_edge - 2);
    axi_write(ADDR_COEF_WINDOW + 16'(4 * WORD), new_word, resp);
    if (!stuck && handshake_edge != write_edge)
      fail($sformatf("%s: write handshake at edge %0d, placed at %0d", name, handshake_edge, write_edge));

    // First transfer, requested while the pin or the block may still hold it off
    next_resp = 'x;
    if (next_write)
      axi_write(ADDR_COEF_WINDOW + 16'(4 * NEXT_WORD), next_word, next_resp);
    next_edge = handshake_edge;
    wait (pin_high);
    axi_read(ADDR_COEF_WINDOW + 16'(4 * WORD), read_word[1], read_resp[1]);
    case_stuck = stuck;
    recover();
    wait_cycles(4);
    remove_skew();
    case_open = 0;

    // Reset edges seen at the probes
    check_core_reset_edges(name, offset, skew, low_cycles);

    // Words in every port, over AXI and in the models
    for (int i = 0; i < 4; i++) begin
      write_expect(ADDR_COEF_CTRL, {26'h0, 2'(i), 4'hF});
      if (i != 1 || case_stuck)
        axi_read(ADDR_COEF_WINDOW + 16'(4 * WORD), read_word[i], read_resp[i]);
      if (next_write)
        axi_read(ADDR_COEF_WINDOW + 16'(4 * NEXT_WORD), next_read_word[i], next_read_resp[i]);
      memory_word[i] = peek(i, WORD);
      next_memory_word[i] = peek(i, NEXT_WORD);
    end
    write_expect(ADDR_COEF_CTRL, 32'h1F);
    recover();

    // Outcome against the responses
    if (resp === RESP_OKAY) begin
      want = new_word;
      okay_cases++;
    end else if (resp === RESP_SLVERR) begin
      want = old_word;
      slverr_cases++;
    end else begin
      want = 'x;
      fail($sformatf("%s: write response %0d", name, resp));
    end
    for (int i = 0; i < 4; i++) begin
      next_want[i] = next_write && next_resp === RESP_OKAY ? next_word : next_old[i];
      if (read_resp[i] !== RESP_OKAY || read_word[i] !== want)
        fail($sformatf("%s: port %0d reads 0x%08h with response %0d after %s, expected 0x%08h", name, i, read_word[i],
                       read_resp[i], response_text(resp), want));
      if (memory_word[i] !== want)
        fail($sformatf("%s: port %0d memory holds 0x%08h after %s, expected 0x%08h", name, i, memory_word[i],
                       response_text(resp), want));
      if (next_write && (next_read_resp[i] !== RESP_OKAY || next_read_word[i] !== next_want[i]))
        fail($sformatf("%s: port %0d reads 0x%08h with response %0d from the next word after %s, expected 0x%08h",
                       name, i, next_read_word[i], next_read_resp[i], response_text(next_resp), next_want[i]));
      if (next_memory_word[i] !== next_want[i])
        fail($sformatf("%s: port %0d memory holds 0x%08h at the next word after %s, expected 0x%08h", name, i,
                       next_memory_word[i], response_text(next_resp), next_want[i]));
      expected[i][WORD] = memory_word[i];
      expected[i][NEXT_WORD] = next_memory_word[i];
      changed[i] = other_words_changed(i);
      if (changed[i] != 0)
        fail($sformatf("%s: port %0d has %0d other coefficient words changed", name, i, changed[i]));
    end
    if (next_write && next_resp !== RESP_OKAY && next_resp !== RESP_SLVERR)
      fail($sformatf("%s: next write response %0d", name, next_resp));

    // Case line
    line = $sformatf("case offset %0d skew %2s low %2d then %s: %s", offset, signed_text(skew), low_cycles,
                     padded(next_write ? "write" : "read", 5), padded(response_text(resp), 6));
    line = {line, ports_text(memory_word, new_word, old_word)};
    if (next_write)
      line = {line, ", next write at W", signed_text(next_edge - write_edge), " ", response_text(next_resp), next_memory_word[0] === next_word && next_memory_word[1] ===
              next_word && next_memory_word[2] === next_word && next_memory_word[3] === next_word ? " written" :
              " not written everywhere"};
    line = {line, ", reset W", signed_text(top_assert - write_edge), " at the top, W", signed_text(port_assert[0] -
                                                                                         write_edge), " at the ports"};
    line = {line, writes_text(case_stuck, errors != errors_before)};
    $display("%s", line);
    if (errors != errors_before)
      case_errors++;
  endtask

  // AXI RESET PROBE
  // The top's synchronized AXI reset, with the rising edge at which it asserted.
  logic   axi_reset_probe;
  logic   axi_reset_last;
  longint axi_assert;

  assign axi_reset_probe = dut.axi_reset_n;

  always @(negedge core_clk) begin
    if (axi_reset_last === 1'b1 && axi_reset_probe === 1'b0)
      axi_assert = cycle - 1;
    axi_reset_last = axi_reset_probe;
  end

  // PRELOAD
  // Word 0 of either memory and a few other words get a value of their own in each port, so
  // that a write with a cleared address or data changes a known word.
  localparam int PRELOAD_WORDS [6] = '{0, 1, 32, 299, 302, 1023};

  task automatic preload();
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      write_expect(ADDR_COEF_CTRL, {26'h0, 2'(i), 4'(1 << i)});
      foreach (PRELOAD_WORDS[k]) begin
        value = 32'hC0DE_0000 | 32'(i << 12) | 32'(PRELOAD_WORDS[k]);
        write_expect(ADDR_COEF_WINDOW + 16'(4 * PRELOAD_WORDS[k]), value);
        expected[i][PRELOAD_WORDS[k]] = value;
      end
    end
    write_expect(ADDR_COEF_CTRL, 32'h1F);
    for (int i = 0; i < 4; i++)
      foreach (PRELOAD_WORDS[k])
        if (peek(i, PRELOAD_WORDS[k]) !== expected[i][PRELOAD_WORDS[k]])
          fail($sformatf("preload, port %0d: word %0d holds 0x%08h, expected 0x%08h", i, PRELOAD_WORDS[k],
                         peek(i, PRELOAD_WORDS[k]), expected[i][PRELOAD_WORDS[k]]));
  endtask

  // AXI RESET CASES
  // The synchronized AXI reset asserts at the AXI edge A, so the pin falls between core edges
  // A - 3 and A - 2. There are three kinds of case:
  //  - after release: a core reset that leaves the write owed, as above, and A at one of six
  //    AXI edges from the top's release R, with a read of the word from port 1 waiting behind
  //  - together: both pins fall after edge W + offset - 2 and rise together
  //  - alone: A at one of six AXI edges from W, without a core reset
  // When the master's own reset ends, a read of the word from port 0, the read-back port of
  // the reset COEF_CTRL, is requested at once, and COEF_CTRL is then written again.
  typedef enum {AFTER_RELEASE, TOGETHER, ALONE} axi_case_t;

  localparam int AXI_STEPS = 6;   // AXI edges for A
  localparam int AXI_LOW   = 6;   // core cycles with axi_rst_n low, unless together

  // The second write is issued at R + 3, so its parity against the AXI edges follows the sum of
  // offset and pin low. Lows of 4 and 5 give every offset both parities, where 4 and 10 would
  // give it the same one twice.
  localparam int OWED_LOW_CYCLES [2] = '{4, 5};

  int axi_cases;
  int axi_case_errors;

  task automatic run_axi_case(axi_case_t kind, int offset, int skew, int low_cycles, int step, logic [31:0] old_word,
                              logic [31:0] new_word);
    longint      core_fall;
    longint      axi_fall;
    longint      axi_edge;
    longint      arrival;
    longint      issue_edge;
    int          axi_low;
    logic [1:0]  resp;
    logic [1:0]  wait_resp;
    logic [31:0] wait_word;
    longint      wait_edge;
    logic [1:0]  first_resp;
    logic [31:0] first_word;
    logic [31:0] memory_word [4];
    int          changed;
    int          first_changed;
    bit          any_changed;
    int          errors_before;
    bit          core_high;
    bit          axi_high;
    bit          owed;
    bit          write_cut;
    bit          case_stuck;
    string       name;
    string       line;

    errors_before = errors;
    axi_cases++;
    top_assert = -1;
    top_release = -1;
    axi_assert = -1;
    for (int i = 0; i < 4; i++) begin
      port_assert[i] = -1;
      port_release[i] = -1;
      macro_writes[i] = "";
    end

    // Placement
    apply_skew(skew);
    request_edge = next_axi_edge(cycle + 12);
    write_edge = request_edge + latency;
    core_fall = -1;
    axi_low = AXI_LOW;
    if (kind == AFTER_RELEASE) begin
      core_fall = write_edge + offset - 2 - (skew < 0 ? 1 : 0);
      axi_edge = next_axi_edge(write_edge + offset + low_cycles) + 2 * step;
      axi_fall = axi_edge - 3;
    end else if (kind == TOGETHER) begin
      core_fall = write_edge + offset - 2;
      axi_fall = core_fall;
      axi_edge = next_axi_edge(axi_fall + 1) + 2;
      axi_low = low_cycles;
    end else begin
      axi_edge = write_edge + 2 * step;
      axi_fall = axi_edge - 3;
    end
    unique case (kind)
      AFTER_RELEASE: name = $sformatf("after release, offset %0d, skew %s, pin low %0d, AXI reset at R%s", offset,
                                      signed_text(skew), low_cycles, signed_text(axi_edge - (write_edge + offset +
                                      low_cycles)));
      TOGETHER:      name = $sformatf("together after W%s, pins low %0d", signed_text(offset - 2), low_cycles);
      default:       name = $sformatf("AXI reset alone at W%s", signed_text(axi_edge - write_edge));
    endcase

    // Pins
    core_high = 0;
    axi_high = 0;
    case_open = 1;
    fork
      if (core_fall >= 0) begin
        after_edge(core_fall);
        core_rst_n = 0;
        repeat (low_cycles)
          @(negedge core_clk);
        core_rst_n = 1;
        core_high = 1;
      end
      begin
        after_edge(axi_fall);
        axi_rst_n = 0;
        repeat (axi_low)
          @(negedge core_clk);
        axi_rst_n = 1;
        axi_high = 1;
      end
    join_none

    // Transfers
    after_edge(request_edge - 2);
    handshake_edge = -1;
    axi_write(ADDR_COEF_WINDOW + 16'(4 * WORD), new_word, resp);
    write_cut = cut;
    if (handshake_edge != write_edge)
      fail($sformatf("%s: write handshake at edge %0d, placed at %0d", name, handshake_edge, write_edge));
    wait_resp = 'x;
    wait_word = 'x;
    wait_edge = -1;
    if (kind == AFTER_RELEASE) begin
      wait (core_high);
      handshake_edge = -1;
      axi_read(ADDR_COEF_WINDOW + 16'(4 * WORD), wait_word, wait_resp);
      wait_edge = handshake_edge;
    end
    wait (axi_high);
    wait (master_reset_n === 1'b1);
    axi_read(ADDR_COEF_WINDOW + 16'(4 * WORD), first_word, first_resp);
    write_expect(ADDR_COEF_CTRL, 32'h1F);
    case_stuck = stuck;
    recover();
    wait_cycles(4);
    remove_skew();
    case_open = 0;

    // Reset edges seen at the probes
    if (axi_assert != axi_edge)
      fail($sformatf("%s: the top's AXI reset asserted at W%s, placed at W%s", name,
                     signed_text(axi_assert - write_edge), signed_text(axi_edge - write_edge)));
    if (core_fall >= 0) begin
      check_core_reset_edges(name, offset, skew, low_cycles);
    end else if (top_assert != -1) begin
      fail($sformatf("%s: the top's core reset asserted at W%s", name, signed_text(top_assert - write_edge)));
    end

    // Word under test
    // A write owed after the core reset reaches the memories at the eighth core edge that
    // samples the pin high, which is edge R + 6, and is issued three core edges before.
    owed = core_fall >= 0 && resp === RESP_OKAY && offset >= 3 && offset <= 6;
    arrival = top_release + 6;
    issue_edge = arrival - 3;
    for (int i = 0; i < 4; i++)
      memory_word[i] = peek(i, WORD);
    if (resp === RESP_SLVERR) begin
      for (int i = 0; i < 4; i++)
        if (memory_word[i] !== old_word)
          fail($sformatf("%s: port %0d memory holds 0x%08h after SLVERR, expected the old 0x%08h", name, i,
                         memory_word[i], old_word));
    end else if (kind == ALONE) begin
      for (int i = 0; i < 4; i++)
        if (resp === RESP_OKAY ? memory_word[i] !== new_word : memory_word[i] !== memory_word[0] ||
            (memory_word[i] !== old_word && memory_word[i] !== new_word))
          fail($sformatf("%s: port %0d memory holds 0x%08h after %s, port 0 0x%08h, old 0x%08h, new 0x%08h", name,
                         i, memory_word[i], response_text(resp), memory_word[0], old_word, new_word));
    end else if (resp === RESP_OKAY && (!owed || axi_assert >= arrival)) begin
      for (int i = 0; i < 4; i++)
        if (memory_word[i] !== new_word)
          fail($sformatf("%s: port %0d memory holds 0x%08h after OKAY, expected the new 0x%08h", name, i,
                         memory_word[i], new_word));
    end else begin
      for (int i = 0; i < 4; i++)
        if (memory_word[i] !== old_word && memory_word[i] !== new_word)
          fail($sformatf("%s: port %0d memory holds 0x%08h, expected the old 0x%08h or the new 0x%08h", name, i,
                         memory_word[i], old_word, new_word));
    end
    if (resp !== RESP_OKAY && resp !== RESP_SLVERR && !write_cut)
      fail($sformatf("%s: write response %0d without an AXI reset", name, resp));

    // Reads
    // The ready signals rise at the earliest on the first AXI edge after the ninth core edge
    // that samples the pin high, edge R + 7, and the handshake follows one AXI edge later.
    if (wait_edge >= 0 && wait_edge <= top_release + 9)
      fail($sformatf("%s: the waiting read was taken at R%s", name, signed_text(wait_edge - top_release)));
    if (wait_resp !== 2'bxx && (wait_resp !== RESP_OKAY || wait_word !== new_word))
      fail($sformatf("%s: the waiting read returns 0x%08h with response %0d, expected 0x%08h", name, wait_word,
                     wait_resp, new_word));
    if (first_resp !== RESP_OKAY || first_word !== memory_word[0])
      fail($sformatf("%s: the first read after the AXI reset returns 0x%08h with response %0d, port 0 holds 0x%08h",
                     name, first_word, first_resp, memory_word[0]));

    // Every other word of every port
    // A changed word is loaded again, so that the next case can show the same fault.
    any_changed = 0;
    for (int i = 0; i < 4; i++) begin
      changed = 0;
      first_changed = -1;
      for (int word = 0; word < 1024; word++)
        if (word != WORD && peek(i, word) !== expected[i][word]) begin
          changed++;
          if (first_changed < 0)
            first_changed = word;
        end
      if (changed != 0)
        fail($sformatf("%s: port %0d word %0d changed from 0x%08h to 0x%08h, %s", name, i, first_changed,
                       expected[i][first_changed], peek(i, first_changed), changed == 1 ?
                       "the only other word that changed" : $sformatf("the first of %0d other words that changed",
                       changed)));
      for (int word = 0; word < 1024; word++)
        expected[i][word] = peek(i, word);
      if (changed != 0)
        any_changed = 1;
    end
    if (any_changed)
      preload();

    // Case line
    unique case (kind)
      AFTER_RELEASE: line = $sformatf("case after release offset %0d skew %2s low %0d issue %s reset R%s:", offset,
                                      signed_text(skew), low_cycles,
                                      issue_edge % 2 == axi_parity ? "on AXI edge " : "off AXI edge",
                                      padded(signed_text(axi_edge - top_release), 3));
      TOGETHER:      line = $sformatf("case together at W%s low %2d, core reset W%s, AXI reset W%s:",
                                      signed_text(offset - 2), low_cycles, signed_text(top_assert - write_edge),
                                      signed_text(axi_assert - write_edge));
      default:       line = $sformatf("case AXI reset alone at W%s:", padded(signed_text(axi_assert - write_edge), 3));
    endcase
    line = {line, " ", padded(response_text(resp), 6)};
    line = {line, ports_text(memory_word, new_word, old_word)};
    if (kind == AFTER_RELEASE && wait_edge < 0)
      line = {line, ", waiting read cut before its handshake"};
    else if (kind == AFTER_RELEASE)
      line = {line, ", waiting read taken at R", signed_text(wait_edge - top_release),
              wait_resp === 2'bxx ? " and cut" : {" with ", response_text(wait_resp)}};
    line = {line, writes_text(case_stuck, errors != errors_before)};
    $display("%s", line);
    if (errors != errors_before)
      axi_case_errors++;
  endtask

  // WATCHDOG
  initial begin
    #(3000.0 * 1000.0);
    fail("watchdog expired at 3000 us");
    finish_run();
  end

  // SEQUENCE
  initial begin
    int index;
    logic [31:0] old_word;
    logic [31:0] new_word;

    core_rst_n = 0;
    axi_rst_n = 0;
    for (int i = 0; i < 4; i++) begin
      stream_rst_n[i] = 0;
      port_ready[i] = 1;
      for (int word = 0; word < 1024; word++)
        expected[i][word] = 'x;
    end
    up_valid = 0;
    up_sample = '0;
    up_mask = '0;
    up_timestamp = '0;
    idle_test_and_axi_pins();
    errors = 0;
    latency = 0;
    cases = 0;
    okay_cases = 0;
    slverr_cases = 0;
    case_errors = 0;
    ordinary_errors = 0;
    stuck = 0;
    case_open = 0;

    // RESET
    release_core_and_axi_resets();
    release_stream_resets();
    wait_cycles(20);
    @(negedge core_clk);
    axi_parity = axi_clk === 1'b0 ? cycle % 2 : (cycle + 1) % 2;

    // CASES
    // Every port is disabled and idle throughout, and no BIST run is started.
    write_expect(ADDR_COEF_CTRL, 32'h1F);
    index = 0;
    for (int next_write = 0; next_write < 2; next_write++)
      for (int low = 0; low < 2; low++)
        for (int skew = -1; skew <= 1; skew++)
          for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
            old_word = 32'h8ACE_0000 | 32'(index << 8) | 32'(index);
            new_word = 32'h1357_2468 + 32'(index << 16) + 32'(index);
            ordinary_load(old_word);
            run_case(offset, skew, LOW_CYCLES[low], next_write, old_word, new_word, 32'h6B00_0000 | 32'(index));
            index++;
          end

    // AXI RESET CASES
    preload();
    axi_cases = 0;
    axi_case_errors = 0;
    for (int low = 0; low < 2; low++)
      for (int skew = -1; skew <= 1; skew++)
        for (int offset = 3; offset <= 6; offset++)
          for (int step = 0; step < AXI_STEPS; step++) begin
            old_word = 32'h8ACE_0000 | 32'(index << 8) | 32'(index);
            new_word = 32'h1357_2468 + 32'(index << 16) + 32'(index);
            ordinary_load(old_word);
            run_axi_case(AFTER_RELEASE, offset, skew, OWED_LOW_CYCLES[low], step, old_word, new_word);
            index++;
          end
    for (int low = 0; low < 2; low++)
      for (int offset = 2; offset <= LAST_OFFSET + 2; offset++) begin
        old_word = 32'h8ACE_0000 | 32'(index << 8) | 32'(index);
        new_word = 32'h1357_2468 + 32'(index << 16) + 32'(index);
        ordinary_load(old_word);
        run_axi_case(TOGETHER, offset, 0, LOW_CYCLES[low], 0, old_word, new_word);
        index++;
      end
    for (int step = 0; step < AXI_STEPS; step++) begin
      old_word = 32'h8ACE_0000 | 32'(index << 8) | 32'(index);
      new_word = 32'h1357_2468 + 32'(index << 16) + 32'(index);
      ordinary_load(old_word);
      run_axi_case(ALONE, 0, 0, 0, step, old_word, new_word);
      index++;
    end
    ordinary_load(32'h5A5A_C3C3);

    $display("simulated %0.1f us", $realtime / 1000.0);
    $display("summary: %0d cases, %0d OKAY, %0d SLVERR, %0d with a mismatch; ordinary write and read %s", cases,
             okay_cases, slverr_cases, case_errors, ordinary_errors == 0 ? "passed" : "failed");
    $display("summary: %0d AXI reset cases, %0d with a mismatch", axi_cases, axi_case_errors);
    finish_run();
  end

endmodule
