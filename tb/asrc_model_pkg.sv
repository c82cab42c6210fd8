// Bit-exact reference model of the converter, its registers and its test logic.
package asrc_model_pkg;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_PORT_ENABLE = 16'h0004;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_COEF_CTRL   = 16'h0010;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0020;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0024;
  localparam logic [15:0] ADDR_BIST_FAIL   = 16'h0028;
  localparam logic [15:0] ADDR_COEF_WINDOW = 16'h1000;

  localparam logic [15:0] OFFSET_RATE_INC = 16'h0000;
  localparam logic [15:0] OFFSET_N_VALUE  = 16'h0004;
  localparam logic [15:0] OFFSET_LATENCY  = 16'h0008;
  localparam logic [15:0] OFFSET_CTS      = 16'h000C;
  localparam logic [15:0] OFFSET_CHANNEL  = 16'h0020;

  localparam logic [31:0] ID_VALUE        = 32'h41535243;
  localparam int          N_RESET         = 6144;
  localparam int          LATENCY_RESET   = 24000;

  localparam logic [1:0]  RESP_OKAY   = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;

  // MEMORY BIST
  localparam int BIST_RUN_CYCLES   = 5161;   // accepted start to bist_done
  localparam int BIST_AXI_DELAY    = 3;      // BIST_CTRL write handshake to accepted start
  localparam int BIST_LIMIT_CYCLES = 12000;

  // LATENCY
  localparam int LATENCY_LIMIT_CYCLES = 300;

  function automatic logic [15:0] port_reg(int port, logic [15:0] offset);
    return 16'h0100 + 16'(port) * 16'h0100 + offset;
  endfunction

  function automatic logic [15:0] channel_reg(int port, int channel);
    return port_reg(port, OFFSET_CHANNEL + 16'(4 * channel));
  endfunction

  // Reset value and defined bits, or 0 for an unlisted address
  function automatic bit reg_info(input logic [15:0] addr, output logic [31:0] reset_value,
                                  output logic [31:0] defined, output bit writable);
    logic [15:0] word;
    int port;
    int offset;
    word = {addr[15:2], 2'b00};
    reset_value = '0;
    defined = '0;
    writable = 0;
    if (word >= ADDR_COEF_WINDOW && word <= 16'h1FFC) begin
      defined = '1;
      writable = 1;
      return 1;
    end
    case (word)
      ADDR_ID:          begin reset_value = ID_VALUE; defined = '1; return 1; end
      ADDR_PORT_ENABLE: begin defined = 32'hF; writable = 1; return 1; end
      ADDR_PORT_STATUS: begin defined = 32'hFFF; return 1; end
      ADDR_COEF_CTRL:   begin reset_value = 32'hF; defined = 32'h3F; writable = 1; return 1; end
      ADDR_BIST_CTRL:   begin defined = 32'h1; return 1; end
      ADDR_BIST_STATUS: begin defined = 32'hF; return 1; end
      ADDR_BIST_FAIL:   begin defined = 32'hFFFFF; return 1; end
      default: ;
    endcase
    if (word < 16'h0100 || word >= 16'h0500)
      return 0;
    port = (int'(word) - 'h100) / 'h100;
    offset = (int'(word) - 'h100) % 'h100;
    case (offset)
      'h00: begin defined = '1; writable = 1; return 1; end
      'h04: begin reset_value = N_RESET; defined = 32'hFFFFF; writable = 1; return 1; end
      'h08: begin reset_value = LATENCY_RESET; defined = 32'hFFFFFF; writable = 1; return 1; end
      'h0C: begin defined = 32'hFFFFF; return 1; end
      default: ;
    endcase
    if (offset >= 'h20 && offset <= 'h3C) begin
      reset_value = 32'h4000 | ((offset - 'h20) / 4) << 16;
      defined = 32'hFFFFF;
      writable = 1;
      return 1;
    end
    return 0;
  endfunction

  // NUMBER FORMATS
  function automatic int sat24(longint value);
    if (value > 64'sd8388607)
      return 8388607;
    if (value < -64'sd8388608)
      return -8388608;
    return int'(value);
  endfunction

  function automatic int sample_of(logic [191:0] bus, int channel);
    return int'(signed'(bus[24*channel +: 24]));
  endfunction

  // Coefficient word c of the AXI window holds taps 2m and 2m+1 of phase c >> 5.
  function automatic int coef_index(int word, int half);
    int phase;
    int m;
    phase = word >> 5;
    m = word % 32;
    return 32 * (2 * m + half) + phase;
  endfunction

  // COEFFICIENT AND FILTER ARITHMETIC
  function automatic int interp_coef(int lo, int hi, int fraction);
    longint difference;
    difference = longint'(hi - lo) * fraction;
    return int'(4 * longint'(lo) + (difference >>> 6));
  endfunction

  function automatic int mix(int y, int gain);
    return sat24((longint'(y) * gain + 64'sd8192) >>> 14);
  endfunction

  // SOURCE HISTORY
  // Frames written since the write index was last cleared, numbered from 0.
  class asrc_history;
    int          count;
    int          sample [256][8];
    logic [7:0]  mask [256];
    logic [31:0] stamp [256];
    logic [31:0] arrival [256];
    longint      arrival_edge [256];

    function new();
      clear();
    endfunction

    function void clear();
      count = 0;
    endfunction

    function void add(logic [191:0] bus, logic [7:0] frame_mask, logic [31:0] source_stamp,
                      longint edge_index);
      int slot;
      slot = count % 256;
      for (int ch = 0; ch < 8; ch++)
        sample[slot][ch] = frame_mask[ch] ? sample_of(bus, ch) : 0;
      mask[slot] = frame_mask;
      stamp[slot] = source_stamp;
      arrival[slot] = 32'(edge_index);
      arrival_edge[slot] = edge_index;
      count++;
    endfunction

    function int x(int frame, int channel);
      return sample[frame % 256][channel];
    endfunction

    // Newest frame accepted at or before an edge, or -1.
    function int newest_by(longint edge_index);
      for (int j = count - 1; j >= 0 && j >= count - 250; j--)
        if (arrival_edge[j % 256] <= edge_index)
          return j;
      return -1;
    endfunction
  endclass

  // POSITION OF A SAMPLE INSTANT
  typedef struct {
    bit valid;
    bit underrun;
    int newest;
    int base;
    int phase;
    int fraction;
  } position_t;

  // Ratio tracker of one port
  class asrc_tracker;
    int          clear_count;     // frames written when the valid count was last cleared
    int          processed;
    logic [31:0] estimate [256];

    function new();
      reset();
    endfunction

    function void reset();
      clear_count = 0;
      processed = 0;
    endfunction

    function void update(asrc_history history);
      logic [31:0] offset;
      logic [31:0] previous;
      int          step;
      while (processed < history.count) begin
        offset = history.arrival[processed % 256] - history.stamp[processed % 256];
        if (processed == clear_count) begin
          estimate[processed % 256] = offset;
        end else begin
          previous = estimate[(processed - 1) % 256];
          step = int'(offset - previous);
          if (step < 0 || step >= 65536)
            estimate[processed % 256] = offset;
          else
            estimate[processed % 256] = previous;
        end
        processed++;
      end
    endfunction

    function int valid_count(int newest);
      int written;
      written = newest + 1 - clear_count;
      return written > 255 ? 255 : written;
    endfunction

    function position_t locate(asrc_history history, int newest, logic [31:0] instant,
                               logic [31:0] latency);
      position_t   result;
      int          count;
      logic [31:0] corrected;
      logic [31:0] period16;
      int          distance;
      longint      scaled;
      int          frames_back;
      int          remainder;
      int          offset;
      result = '{default: 0};
      result.newest = newest;
      update(history);
      if (newest < 0)
        return result;
      count = valid_count(newest);
      if (count < 17)
        return result;
      corrected = history.stamp[newest % 256] + estimate[newest % 256];
      distance = int'(corrected - (instant - latency));
      if (distance < 0) begin
        result.underrun = 1;
        return result;
      end
      period16 = history.stamp[newest % 256] - history.stamp[(newest - 16) % 256];
      if (16 * longint'(distance) >= 60 * longint'(period16))
        return result;
      scaled = (longint'(distance) << 17) / longint'(period16);
      frames_back = int'(scaled >> 13);
      remainder = int'(scaled % 8192);
      if (remainder == 0) begin
        result.base = newest - frames_back;
        offset = 0;
      end else begin
        result.base = newest - frames_back - 1;
        offset = 8192 - remainder;
      end
      result.phase = offset >> 8;
      result.fraction = offset % 256;
      result.valid = count >= (newest - result.base) + 64;
      return result;
    endfunction

    // A source underrun clears the valid count after the newest frame.
    function void clear_after(asrc_history history, int newest);
      clear_count = newest + 1;
      if (processed > clear_count)
        processed = clear_count;
      update(history);
    endfunction
  endclass

  // INTERPOLATOR AND MIXER
  class asrc_filter;
    int coef [2049];

    function new();
      for (int j = 0; j < 2049; j++)
        coef[j] = 0;
    endfunction

    function void write_word(int word, logic [31:0] data);
      coef[coef_index(word, 0)] = int'(signed'(data[15:0]));
      coef[coef_index(word, 1)] = int'(signed'(data[31:16]));
    endfunction

    function logic [31:0] read_word(int word);
      logic [15:0] low;
      logic [15:0] high;
      low = 16'(coef[coef_index(word, 0)]);
      high = 16'(coef[coef_index(word, 1)]);
      return {high, low};
    endfunction

    function void taps(int phase, int fraction, output int c [64]);
      for (int t = 0; t < 64; t++)
        c[t] = interp_coef(coef[32 * t + phase], coef[32 * t + phase + 1], fraction);
    endfunction

    function int channel(asrc_history history, int base, int c [64], int ch);
      longint acc;
      acc = 0;
      for (int t = 0; t < 64; t++)
        acc += longint'(history.x(base - t, ch)) * c[t];
      return sat24((acc + 64'sd65536) >>> 17);
    endfunction
  endclass

  // N AND CTS
  class asrc_cts;
    int          fill;
    logic [11:0] remainder;
    int          cts;
    logic [31:0] ring [256];
    int          next;

    function new();
      clear();
    endfunction

    function void clear();
      fill = 0;
      remainder = 0;
      cts = 0;
      next = 0;
    endfunction

    function void instant(logic [31:0] stamp, int n);
      logic [31:0]  delta;
      logic [63:0]  product;
      if (fill == 256) begin
        delta = stamp - ring[next];
        product = 64'(delta) * 64'(n) + 64'(remainder);
        cts = (product >> 12) > 64'hFFFFF ? 'hFFFFF : int'(product >> 12);
        remainder = product[11:0];
      end
      ring[next] = stamp;
      next = (next + 1) % 256;
      if (fill < 256)
        fill++;
    endfunction
  endclass

endpackage
