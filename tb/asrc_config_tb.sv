// Testbench of the port configuration registers, their copies at the partition pins and the outputs that follow them.
module asrc_config_tb;

  import asrc_model_pkg::*;

  localparam real CORE_PERIOD   = 8.680;
  localparam int  SOURCE_PERIOD = 600;       // core cycles between upstream frames
  localparam int  VALID_FRAMES  = 4;         // frames that each port must deliver after a change
  localparam int  COPY_DELAY    = 3;         // write handshake edge to the copy's first edge
  localparam int  FAR_LATENCY   = 40000;     // beyond 60 source periods, every window invalid

  // Every prototype coefficient is 512, so that a valid window passes a constant source
  // unchanged (phase 31 loses 8 f of 2^17, which moves no sample within +-31).
  localparam logic [31:0] FLAT_WORD = 32'h0200_0200;
  localparam int          SOURCE [8] = '{3, -7, 11, -13, 17, -19, 23, -29};
  localparam logic [7:0]  SOURCE_MASK = 8'b1011_1110;

  // PORT SETTINGS
  localparam real STREAM_PERIOD [4] = '{13.333, 20.000, 33.670, 53.872};   // ns
  localparam real RATE_FIRST [4]    = '{192000.0, 192000.0, 192000.0, 192000.0};
  localparam real RATE_SECOND [4]   = '{96000.0, 144000.0, 48000.0, 176400.0};
  localparam int  N_FIRST [4]       = '{6144, 6272, 6400, 5120};
  localparam int  N_SECOND [4]      = '{20'hFFFFF, 20'h80001, 4096, 20'h5A5A5};
  localparam int  LATENCY           = 3000;

  // Channel settings of the traffic phases. The second changes every select and no gain, the
  // third every gain and no select, the fourth both, with mutes.
  localparam int SELECT_FIRST [4][8]  = '{'{0, 1, 2, 3, 4, 5, 6, 7},
                                          '{7, 6, 5, 4, 3, 2, 1, 0},
                                          '{1, 2, 3, 4, 5, 7, 0, 2},
                                          '{5, 4, 7, 6, 1, 0, 3, 2}};
  localparam int SELECT_SECOND [4][8] = '{'{3, 4, 5, 2, 7, 2, 1, 3},
                                          '{2, 5, 7, 1, 4, 7, 3, 5},
                                          '{7, 5, 1, 2, 3, 1, 4, 5},
                                          '{2, 3, 5, 1, 7, 3, 4, 5}};
  localparam int SELECT_FOURTH [4][8] = '{'{9, 7, 3, 15, 2, 4, 5, 1},
                                          '{1, 8, 2, 3, 5, 4, 7, 12},
                                          '{4, 3, 10, 7, 2, 5, 11, 1},
                                          '{7, 2, 1, 14, 3, 6, 5, 4}};
  localparam logic [15:0] GAIN_FIRST [4][8]  = '{'{16'h4000, 16'h4000, 16'h4000, 16'h4000, 16'h4000, 16'h4000, 16'h4000, 16'h4000},
                                                 '{16'h2000, 16'h7FFF, 16'hC000, 16'h6000, 16'h4000, 16'h5000, 16'h3000, 16'hA000},
                                                 '{16'h8000, 16'h3000, 16'hA000, 16'h5000, 16'h4000, 16'hE000, 16'h7000, 16'h2345},
                                                 '{16'h4000, 16'hE000, 16'h4000, 16'h2000, 16'h4000, 16'h7FFF, 16'h4000, 16'hC000}};
  localparam logic [15:0] GAIN_THIRD [4][8]  = '{'{16'h2000, 16'h6000, 16'hC000, 16'h7FFF, 16'h8000, 16'h3000, 16'hE000, 16'h5000},
                                                 '{16'h4000, 16'h2000, 16'h7000, 16'hB000, 16'h6000, 16'h2800, 16'hD000, 16'h4000},
                                                 '{16'h4000, 16'h6000, 16'h2000, 16'hC800, 16'h7000, 16'h3000, 16'h4000, 16'h8000},
                                                 '{16'h7000, 16'h4000, 16'hA000, 16'h3000, 16'h6000, 16'h2000, 16'hF000, 16'h4000}};
  localparam logic [15:0] GAIN_FOURTH [4][8] = '{'{16'h0001, 16'hFFFF, 16'h4000, 16'h1234, 16'h6000, 16'h2000, 16'h7FFF, 16'h8000},
                                                 '{16'h3000, 16'h4000, 16'hC000, 16'h2000, 16'h4000, 16'h6000, 16'h5000, 16'h4000},
                                                 '{16'h2000, 16'h4000, 16'h4000, 16'hE000, 16'h7000, 16'h4000, 16'h4000, 16'h3000},
                                                 '{16'h4000, 16'hA000, 16'h5000, 16'h4000, 16'h2000, 16'h4000, 16'h6000, 16'h3000}};

`include "asrc_top_instance.svh"

`include "asrc_bench_support.svh"

  // PARTITION PINS
  typedef struct packed {
    logic         enable;
    logic [31:0]  rate_inc;
    logic [19:0]  n;
    logic [23:0]  latency;
    logic [31:0]  select;
    logic [127:0] gain;
  } config_t;

  config_t pins [4];

  assign pins[0] = {dut.u_port0.cfg_enable, dut.u_port0.cfg_rate_inc, dut.u_port0.cfg_n, dut.u_port0.cfg_latency,
                    dut.u_port0.cfg_select, dut.u_port0.cfg_gain};
  assign pins[1] = {dut.u_port1.cfg_enable, dut.u_port1.cfg_rate_inc, dut.u_port1.cfg_n, dut.u_port1.cfg_latency,
                    dut.u_port1.cfg_select, dut.u_port1.cfg_gain};
  assign pins[2] = {dut.u_port2.cfg_enable, dut.u_port2.cfg_rate_inc, dut.u_port2.cfg_n, dut.u_port2.cfg_latency,
                    dut.u_port2.cfg_select, dut.u_port2.cfg_gain};
  assign pins[3] = {dut.u_port3.cfg_enable, dut.u_port3.cfg_rate_inc, dut.u_port3.cfg_n, dut.u_port3.cfg_latency,
                    dut.u_port3.cfg_select, dut.u_port3.cfg_gain};

  // REGISTER MODEL
  // The registers as written, the copies that the pins must show, and a copy waiting for its
  // edge. Each field of a copy keeps its value before the last change and the edge of that
  // change, for the frames that may still carry the old value.
  config_t registers [4];
  config_t copy [4];
  config_t pending [4];
  longint  due [4];
  bit      waiting [4];
  bit      pins_checked;
  longint  pin_cycles;
  int      writes;

  logic [3:0]  old_select [4][8];
  logic [15:0] old_gain [4][8];
  longint      channel_edge [4][8];
  logic [19:0] old_n [4];
  longint      n_edge [4];
  longint      latency_edge [4];
  longint      enable_edge [4];

  function automatic config_t reset_config();
    config_t value;
    value.enable = 1'b0;
    value.rate_inc = '0;
    value.n = 20'(N_RESET);
    value.latency = 24'(LATENCY_RESET);
    for (int j = 0; j < 8; j++) begin
      value.select[4*j +: 4] = 4'(j);
      value.gain[16*j +: 16] = 16'h4000;
    end
    return value;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        old_value[8*b +: 8] = data[8*b +: 8];
    return old_value;
  endfunction

  // The registers that a write of data under strobe commits, or 0 for no port register. The
  // copies wait for the write's handshake, which gives their edge.
  function automatic bit commit(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe);
    int port;
    int offset;
    if (addr == ADDR_PORT_ENABLE) begin
      for (int i = 0; i < 4; i++) begin
        if (strobe[0])
          registers[i].enable = data[i];
        pending[i] = registers[i];
        due[i] = -1;
        waiting[i] = 1;
      end
      return 1;
    end
    if (addr < 16'h0100 || addr >= 16'h0500)
      return 0;
    port = (int'(addr) - 'h100) / 'h100;
    offset = (int'(addr) - 'h100) % 'h100;
    case (offset)
      'h00: registers[port].rate_inc = merge(registers[port].rate_inc, data, strobe);
      'h04: registers[port].n = 20'(merge(32'(registers[port].n), data, strobe));
      'h08: registers[port].latency = 24'(merge(32'(registers[port].latency), data, strobe));
      default: begin
        if (offset < 'h20 || offset > 'h3C)
          return 0;
        begin
          int j;
          logic [19:0] channel;
          j = (offset - 'h20) / 4;
          channel = 20'(merge({12'h0, registers[port].select[4*j +: 4], registers[port].gain[16*j +: 16]}, data,
                              strobe));
          registers[port].select[4*j +: 4] = channel[19:16];
          registers[port].gain[16*j +: 16] = channel[15:0];
        end
      end
    endcase
    pending[port] = registers[port];
    due[port] = -1;
    waiting[port] = 1;
    return 1;
  endfunction

  function automatic logic [31:0] register_value(logic [15:0] addr);
    int port;
    int offset;
    if (addr == ADDR_PORT_ENABLE)
      return {28'h0, registers[3].enable, registers[2].enable, registers[1].enable, registers[0].enable};
    port = (int'(addr) - 'h100) / 'h100;
    offset = (int'(addr) - 'h100) % 'h100;
    case (offset)
      'h00: return registers[port].rate_inc;
      'h04: return {12'h0, registers[port].n};
      'h08: return {8'h0, registers[port].latency};
      default: return {12'h0, registers[port].select[4*((offset - 'h20) / 4) +: 4],
                       registers[port].gain[16*((offset - 'h20) / 4) +: 16]};
    endcase
  endfunction

  // A copy takes its value on its edge, and the pins are compared after every edge.
  function automatic void take_copy(int i, longint edge_index);
    for (int j = 0; j < 8; j++) begin
      if (pending[i].select[4*j +: 4] !== copy[i].select[4*j +: 4] || pending[i].gain[16*j +: 16] !== copy[i].gain[16*j +: 16]) begin
        old_select[i][j] = copy[i].select[4*j +: 4];
        old_gain[i][j] = copy[i].gain[16*j +: 16];
        channel_edge[i][j] = edge_index;
      end
    end
    if (pending[i].n !== copy[i].n) begin
      old_n[i] = copy[i].n;
      n_edge[i] = edge_index;
    end
    if (pending[i].latency !== copy[i].latency)
      latency_edge[i] = edge_index;
    if (pending[i].enable !== copy[i].enable)
      enable_edge[i] = edge_index;
    copy[i] = pending[i];
    waiting[i] = 0;
    reported[i] = '0;
  endfunction

  // Each field is reported once for each value of the copy.
  bit [5:0] reported [4];

  function automatic void compare_field(int i, int field, string name, logic [127:0] seen, logic [127:0] expected,
                                        longint edge_index);
    if (seen !== expected && !reported[i][field]) begin
      reported[i][field] = 1;
      fail($sformatf("port %0d: %s is 0x%0h after edge %0d, expected 0x%0h (last copy due at edge %0d)", i, name,
                     seen, edge_index, expected, due[i]));
    end
  endfunction

  always @(negedge core_clk)
    if (pins_checked) begin
      pin_cycles++;
      for (int i = 0; i < 4; i++) begin
        if (waiting[i] && due[i] >= 0 && cycle - 1 >= due[i])
          take_copy(i, cycle - 1);
        compare_field(i, 0, "cfg_enable", 128'(pins[i].enable), 128'(copy[i].enable), cycle - 1);
        compare_field(i, 1, "cfg_rate_inc", 128'(pins[i].rate_inc), 128'(copy[i].rate_inc), cycle - 1);
        compare_field(i, 2, "cfg_n", 128'(pins[i].n), 128'(copy[i].n), cycle - 1);
        compare_field(i, 3, "cfg_latency", 128'(pins[i].latency), 128'(copy[i].latency), cycle - 1);
        compare_field(i, 4, "cfg_select", 128'(pins[i].select), 128'(copy[i].select), cycle - 1);
        compare_field(i, 5, "cfg_gain", pins[i].gain, copy[i].gain, cycle - 1);
      end
    end

  // AXI MASTER
  // Requests change on falling AXI edges, and answers are taken at the rising ones.
  task automatic axi_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe, output logic [1:0] resp,
                           output longint handshake);
    @(negedge axi_clk);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do
      @(posedge axi_clk);
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    handshake = cycle;
    for (int i = 0; i < 4; i++)
      if (waiting[i] && due[i] < 0)
        due[i] = handshake + COPY_DELAY;
    @(negedge axi_clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    do
      @(posedge axi_clk);
    while (s_axi_bvalid !== 1'b1);
    resp = s_axi_bresp;
    @(negedge axi_clk);
    s_axi_bready = 0;
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge axi_clk);
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    do
      @(posedge axi_clk);
    while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    do
      @(posedge axi_clk);
    while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(negedge axi_clk);
    s_axi_rready = 0;
  endtask

  task automatic read_expect(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY || data !== expected)
      fail($sformatf("%s: 0x%04h reads 0x%08h with response %0d, expected 0x%08h", what, addr, data, resp, expected));
  endtask

  // A write that must be accepted. A port register is then read back.
  task automatic write_register(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    longint     handshake;
    bit         port_register;
    port_register = commit(addr, data, strobe);
    axi_write(addr, data, strobe, resp, handshake);
    writes++;
    if (resp !== RESP_OKAY)
      fail($sformatf("write of 0x%08h under strobe %b to 0x%04h: response %0d", data, strobe, addr, resp));
    else if (port_register)
      read_expect(addr, register_value(addr), "read-back");
  endtask

  task automatic write_coefficient(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    longint     handshake;
    axi_write(addr, data, 4'hF, resp, handshake);
    if (resp !== RESP_OKAY)
      fail($sformatf("coefficient write to 0x%04h: response %0d", addr, resp));
  endtask

  // UPSTREAM SOURCE
  // A constant frame every SOURCE_PERIOD cycles, held until it is taken.
  bit      source_on;
  int      source_frames;
  longint  source_due;

  function automatic logic [191:0] source_bus();
    logic [191:0] bus;
    for (int ch = 0; ch < 8; ch++)
      bus[24*ch +: 24] = 24'(SOURCE[ch]);
    return bus;
  endfunction

  always @(posedge core_clk)
    if (up_valid && up_ready === 1'b1) begin
      source_frames++;
      source_due = cycle + SOURCE_PERIOD;
    end

  always @(negedge core_clk) begin
    up_valid = source_on && cycle >= source_due;
    up_sample = source_bus();
    up_mask = SOURCE_MASK;
    up_timestamp = 32'h0040_0000 + 32'(source_frames * SOURCE_PERIOD);
  end

  // PORT SINKS
  // A frame is of an invalid window (all zero with a zero mask) or is the source through the
  // port's selects and gains. A frame accepted within LATENCY_LIMIT_CYCLES of a copy's change
  // may still carry the value before it, channel by channel.
  int     frames [4];
  int     valid_frames [4];          // valid frames past every change window
  int     invalid_frames [4];        // invalid frames past every change window
  longint last_accept [4];
  bit     last_invalid [4];
  bit     quiet;                     // every port disabled and idle
  bit     steady [4];                // an invalid window is an error
  bit     rate_checked;

  function automatic void channel_value(int select, logic [15:0] gain, output logic [23:0] sample, output logic mask);
    if (select >= 8) begin
      sample = '0;
      mask = 1'b0;
    end else begin
      sample = 24'(mix(SOURCE_MASK[select] ? SOURCE[select] : 0, int'(signed'(gain))));
      mask = SOURCE_MASK[select];
    end
  endfunction

  function automatic real frame_period(int i);
    return STREAM_PERIOD[i] * 4294967296.0 / real'(copy[i].rate_inc) / CORE_PERIOD;
  endfunction

  function automatic void frame_seen(int i, longint t);
    bit     invalid;
    bit     settled;
    longint newest;
    frames[i]++;
    if (quiet)
      fail($sformatf("port %0d: frame at edge %0d while every port is disabled and idle", i, t));

    if (port_n[i] !== copy[i].n && !(t < n_edge[i] + LATENCY_LIMIT_CYCLES && port_n[i] === old_n[i]))
      fail($sformatf("port %0d: frame at edge %0d carries N 0x%05h, expected 0x%05h", i, t, port_n[i], copy[i].n));

    // An invalid window reads nothing, so its frame comes earlier in the pass. Intervals are
    // taken between frames of one kind only.
    invalid = port_sample[i] === '0 && port_mask[i] === '0;
    if (rate_checked && last_accept[i] > enable_edge[i] && invalid == last_invalid[i]) begin
      real interval;
      real tolerance;
      interval = real'(t - last_accept[i]);
      tolerance = STREAM_PERIOD[i] / CORE_PERIOD + 20.0;
      if (interval < frame_period(i) - tolerance || interval > frame_period(i) + tolerance)
        fail($sformatf("port %0d: frame at edge %0d, %0.0f cycles after the last, expected %0.1f for RATE_INC 0x%08h", i, t,
                       interval, frame_period(i), copy[i].rate_inc));
    end
    last_accept[i] = t;
    last_invalid[i] = invalid;

    newest = latency_edge[i];
    for (int j = 0; j < 8; j++)
      if (channel_edge[i][j] > newest)
        newest = channel_edge[i][j];
    settled = t >= newest + LATENCY_LIMIT_CYCLES;

    if (invalid) begin
      if (copy[i].latency < FAR_LATENCY && steady[i] && t >= latency_edge[i] + LATENCY_LIMIT_CYCLES)
        fail($sformatf("port %0d: frame at edge %0d of an invalid window with LATENCY %0d", i, t, copy[i].latency));
      if (settled)
        invalid_frames[i]++;
      return;
    end
    if (copy[i].latency >= FAR_LATENCY && t >= latency_edge[i] + LATENCY_LIMIT_CYCLES)
      fail($sformatf("port %0d: frame at edge %0d of a valid window with LATENCY %0d", i, t, copy[i].latency));

    for (int j = 0; j < 8; j++) begin
      logic [23:0] sample;
      logic        mask;
      logic [23:0] old_sample;
      logic        old_mask;
      channel_value(int'(copy[i].select[4*j +: 4]), copy[i].gain[16*j +: 16], sample, mask);
      channel_value(int'(old_select[i][j]), old_gain[i][j], old_sample, old_mask);
      if (!(port_sample[i][24*j +: 24] === sample && port_mask[i][j] === mask)
          && !(t < channel_edge[i][j] + LATENCY_LIMIT_CYCLES && port_sample[i][24*j +: 24] === old_sample
               && port_mask[i][j] === old_mask))
        fail($sformatf("port %0d: frame at edge %0d, channel %0d is %0d mask %b, expected %0d mask %b (select %0d gain 0x%04h)",
                       i, t, j, signed'(port_sample[i][24*j +: 24]), port_mask[i][j], signed'(sample), mask,
                       copy[i].select[4*j +: 4], copy[i].gain[16*j +: 16]));
    end
    if (settled)
      valid_frames[i]++;
  endfunction

  always @(posedge core_clk)
    for (int i = 0; i < 4; i++)
      if (port_valid[i] === 1'b1 && port_ready[i])
        frame_seen(i, cycle);

  // Waits until every port has given count frames of a valid or an invalid window past the
  // windows of its last changes.
  task automatic wait_frames(bit valid, string phase);
    int target [4];
    int guard;
    for (int i = 0; i < 4; i++)
      target[i] = (valid ? valid_frames[i] : invalid_frames[i]) + VALID_FRAMES;
    guard = 0;
    for (int i = 0; i < 4; i++)
      while ((valid ? valid_frames[i] : invalid_frames[i]) < target[i] && guard < 200000) begin
        @(posedge core_clk);
        guard++;
      end
    if (guard >= 200000)
      fail($sformatf("phase %s: no %0d frames of a%s window on every port", phase, VALID_FRAMES,
                     valid ? " valid" : "n invalid"));
    for (int i = 0; i < 4; i++)
      $display("phase %s, port %0d: %0d frames, %0d of a valid and %0d of an invalid window", phase, i, frames[i],
               valid_frames[i], invalid_frames[i]);
  endtask

  // SETTINGS
  function automatic logic [31:0] rate_value(int i, real rate);
    return 32'($rtoi(rate * STREAM_PERIOD[i] * 1.0e-9 * 4294967296.0 + 0.5));
  endfunction

  task automatic write_channels(int select [4][8], logic [15:0] gain [4][8]);
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 8; j++)
        write_register(channel_reg(i, j), {12'd0, 4'(select[i][j]), gain[i][j]});
  endtask

  // Two rounds of every port register in which each bit is set once and cleared once, then a
  // round of random values under random strobes.
  localparam logic [31:0] PATTERN = 32'hA5C3_5A3C;

  function automatic logic [31:0] bit_pattern(int round, int i, int k);
    int          turn;
    logic [31:0] value;
    turn = (7 * i + 3 * k) % 32;
    value = turn == 0 ? PATTERN : PATTERN >> turn | PATTERN << (32 - turn);
    return round == 0 ? value : ~value;
  endfunction

  task automatic register_rounds();
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < 4; i++)
        for (int k = 0; k < 11; k++) begin
          logic [15:0] addr;
          logic [31:0] data;
          logic [3:0]  strobe;
          addr = k == 0 ? port_reg(i, OFFSET_RATE_INC) : k == 1 ? port_reg(i, OFFSET_N_VALUE)
               : k == 2 ? port_reg(i, OFFSET_LATENCY) : channel_reg(i, k - 3);
          data = round < 2 ? bit_pattern(round, i, k) : $urandom;
          strobe = round < 2 ? 4'hF : 4'($urandom_range(1, 15));
          write_register(addr, data, strobe);
        end
  endtask

  task automatic stop_ports();
    logic [31:0] status;
    logic [1:0]  resp;
    write_register(ADDR_PORT_ENABLE, 32'h0);
    do
      axi_read(ADDR_PORT_STATUS, status, resp);
    while (status[3:0] !== 4'hF);
    wait_cycles(20);
    quiet = 1;
  endtask

  task automatic start_ports();
    quiet = 0;
    write_register(ADDR_PORT_ENABLE, 32'hF);
  endtask

  // WATCHDOG
  real limit_us;

  initial begin
    limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired at %0.1f us", limit_us));
    finish_run();
  end

  // SEQUENCE
  initial begin
    core_rst_n = 0;
    axi_rst_n = 0;
    for (int i = 0; i < 4; i++) begin
      stream_rst_n[i] = 0;
      port_ready[i] = 1;
      frames[i] = 0;
      valid_frames[i] = 0;
      invalid_frames[i] = 0;
      last_accept[i] = -1;
      steady[i] = 0;
      registers[i] = reset_config();
      reported[i] = '0;
      copy[i] = registers[i];
      waiting[i] = 0;
      due[i] = -1;
      n_edge[i] = -1000;
      latency_edge[i] = -1000;
      enable_edge[i] = -1000;
      for (int j = 0; j < 8; j++)
        channel_edge[i][j] = -1000;
    end
    idle_test_and_axi_pins();
    errors = 0;
    writes = 0;
    pin_cycles = 0;
    pins_checked = 0;
    quiet = 0;
    rate_checked = 0;
    source_on = 0;
    source_frames = 0;
    source_due = 0;
    void'($urandom(5));

    // RESET
    // The pins show the registers' reset values once the copies have settled.
    release_core_and_axi_resets();
    release_stream_resets();
    wait_cycles(8);
    @(negedge core_clk);
    pins_checked = 1;

    // EVERY BIT OF EVERY PORT REGISTER
    // RATE_INC is still 0, so the enabled ports see no instant.
    write_register(ADDR_PORT_ENABLE, 32'h5);
    write_register(ADDR_PORT_ENABLE, 32'hA);
    write_register(ADDR_PORT_ENABLE, 32'h0, 4'b1110);
    write_register(ADDR_PORT_ENABLE, 32'h0);
    register_rounds();
    $display("phase registers: %0d writes", writes);

    // TRAFFIC WITH THE FIRST SETTINGS
    for (int i = 0; i < 4; i++) begin
      write_register(port_reg(i, OFFSET_RATE_INC), rate_value(i, RATE_FIRST[i]));
      write_register(port_reg(i, OFFSET_N_VALUE), N_FIRST[i]);
      write_register(port_reg(i, OFFSET_LATENCY), LATENCY);
    end
    write_channels(SELECT_FIRST, GAIN_FIRST);
    write_coefficient(ADDR_COEF_CTRL, 32'h0F);
    for (int word = 0; word < 1024; word++)
      write_coefficient(ADDR_COEF_WINDOW + 16'(4 * word), FLAT_WORD);
    source_due = cycle + 4;
    source_on = 1;
    rate_checked = 1;
    start_ports();
    wait_frames(1, "first settings");
    for (int i = 0; i < 4; i++)
      steady[i] = 1;

    // SELECT ALONE, GAIN ALONE, BOTH WITH MUTES AND N
    write_channels(SELECT_SECOND, GAIN_FIRST);
    wait_frames(1, "select alone");
    write_channels(SELECT_SECOND, GAIN_THIRD);
    wait_frames(1, "gain alone");
    write_channels(SELECT_FOURTH, GAIN_FOURTH);
    for (int i = 0; i < 4; i++)
      write_register(port_reg(i, OFFSET_N_VALUE), N_SECOND[i]);
    wait_frames(1, "select, gain and N");

    // LATENCY
    for (int i = 0; i < 4; i++)
      write_register(port_reg(i, OFFSET_LATENCY), FAR_LATENCY);
    wait_frames(0, "latency beyond the window");
    for (int i = 0; i < 4; i++)
      write_register(port_reg(i, OFFSET_LATENCY), LATENCY);
    wait_frames(1, "latency back");

    // RATE
    stop_ports();
    wait_cycles(2000);
    for (int i = 0; i < 4; i++)
      write_register(port_reg(i, OFFSET_RATE_INC), rate_value(i, RATE_SECOND[i]));
    start_ports();
    wait_frames(1, "second rates");
    stop_ports();

    $display("pins checked in %0d cycles after %0d writes", pin_cycles, writes);
    finish_run();
  end

endmodule
