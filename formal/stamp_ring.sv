// The N/CTS generator and the BIST collar against copies with a changed time-stamp address step.
module stamp_ring #(
  parameter bit RING = 1'b1                 // 0 compares the BIST fail flags
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        stream_clk,
  input  logic        stream_rst_n,
  input  logic        enable,
  input  logic [31:0] rate_inc,
  input  logic [19:0] n_value,
  input  logic        accept,
  input  logic        mbist_en,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic        mbist_hi,
  input  logic [8:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_cmp,
  input  logic        mbist_clear,
  input  logic [47:0] hist0_capture,
  input  logic [47:0] hist1_capture,
  input  logic [31:0] coef_even_capture,
  input  logic [31:0] coef_odd_capture,
  input  logic [31:0] read_word [2],
  input  logic [31:0] shared_word
);

  // The address that the mutant uses for the original's, as shown under RING ADDRESSES.
  function automatic logic [7:0] paired (logic [7:0] address);
    return address ^ {5'b0, address[0], 2'b0};
  endfunction

  // OUTPUTS OF BOTH COPIES
  logic        instant [2];
  logic        stream_running [2];
  logic        stamp_read [2];
  logic        stamp_write [2];
  logic [7:0]  stamp_address [2];
  logic [31:0] stamp_data [2];
  logic [31:0] stamp_capture [2];
  logic        busy [2];
  logic        fill_clear [2];
  logic [19:0] cts [2];
  logic [19:0] frame_n [2];
  logic [19:0] frame_cts [2];
  logic        frame_full [2];
  logic [4:0]  mbist_fail [2];

  // BIST COLLARS
  logic        bist_run [2];
  logic        bist_en [2];
  logic        guard [2];
  logic        short_men [2];
  logic        bist_wen [2];
  logic        bist_ren [2];
  logic [8:0]  bist_addr [2];
  logic [31:0] bist_wdata [2];

  asrc_bist_port collar_original (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (1'b0),
    .mbist_en, .mbist_men, .mbist_wen, .mbist_ren, .mbist_hi, .mbist_addr, .mbist_data,
    .mbist_cmp, .mbist_clear, .mbist_fail (mbist_fail[0]),
    .run (bist_run[0]), .bist_en (bist_en[0]), .guard (guard[0]), .long_men (),
    .short_men (short_men[0]), .bist_wen (bist_wen[0]), .bist_ren (bist_ren[0]),
    .bist_addr (bist_addr[0]), .bist_wdata_wide (), .bist_wdata_narrow (bist_wdata[0]),
    .hist0_capture, .hist1_capture, .coef_even_capture, .coef_odd_capture,
    .stamp_capture (stamp_capture[0])
  );

  asrc_bist_port collar_mutant (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (1'b0),
    .mbist_en, .mbist_men, .mbist_wen, .mbist_ren, .mbist_hi, .mbist_addr, .mbist_data,
    .mbist_cmp, .mbist_clear, .mbist_fail (mbist_fail[1]),
    .run (bist_run[1]), .bist_en (bist_en[1]), .guard (guard[1]), .long_men (),
    .short_men (short_men[1]), .bist_wen (bist_wen[1]), .bist_ren (bist_ren[1]),
    .bist_addr (bist_addr[1]), .bist_wdata_wide (), .bist_wdata_narrow (bist_wdata[1]),
    .hist0_capture, .hist1_capture, .coef_even_capture, .coef_odd_capture,
    .stamp_capture (stamp_capture[1])
  );

  // N/CTS GENERATORS
  asrc_ncts original (
    .core_clk, .core_rst_n, .stream_clk, .stream_rst_n, .scan_en (1'b0), .enable,
    .clear (bist_run[0]),
    .rate_inc, .n_value, .instant (instant[0]), .accept, .stream_running (stream_running[0]),
    .stamp_read (stamp_read[0]), .stamp_write (stamp_write[0]),
    .stamp_address (stamp_address[0]), .stamp_data (stamp_data[0]),
    .stamp_capture (stamp_capture[0]), .busy (busy[0]), .fill_clear (fill_clear[0]),
    .cts (cts[0]), .frame_n (frame_n[0]), .frame_cts (frame_cts[0]),
    .frame_full (frame_full[0])
  );

  asrc_ncts_mutant mutant (
    .core_clk, .core_rst_n, .stream_clk, .stream_rst_n, .scan_en (1'b0), .enable,
    .clear (bist_run[1]),
    .rate_inc, .n_value, .instant (instant[1]), .accept, .stream_running (stream_running[1]),
    .stamp_read (stamp_read[1]), .stamp_write (stamp_write[1]),
    .stamp_address (stamp_address[1]), .stamp_data (stamp_data[1]),
    .stamp_capture (stamp_capture[1]), .busy (busy[1]), .fill_clear (fill_clear[1]),
    .cts (cts[1]), .frame_n (frame_n[1]), .frame_cts (frame_cts[1]),
    .frame_full (frame_full[1])
  );

  // TIME-STAMP MEMORIES
  // Each memory holds one watched word, and a read of any other word returns a free value.
  // The ring proof watches a free address of the original and the paired address of the
  // mutant, and the BIST proof one free address in both. A read of another word that the
  // proof compares returns one free value in both copies. That is sound because the watched
  // address is free: on a trace where some compared read first differs, the proof that
  // watches its address sees equal reads before it and fails there.
  logic [7:0] watch;                        // free at the start and then held
  logic [7:0] watched [2];
  logic       share;

  always_ff @(posedge core_clk) begin
    watch <= watch;
  end

  assign watched[0] = watch;
  assign watched[1] = RING ? paired(watch) : watch;

  stamp_ring_memory memory_original (
    .clk (core_clk), .rst_n (core_rst_n),
    .stamp_read (stamp_read[0]), .stamp_write (stamp_write[0]),
    .stamp_address (stamp_address[0]), .stamp_data (stamp_data[0]),
    .bist_en (bist_en[0]), .guard (guard[0]), .short_men (short_men[0]),
    .bist_wen (bist_wen[0]), .bist_ren (bist_ren[0]), .bist_addr (bist_addr[0][7:0]),
    .bist_wdata (bist_wdata[0]), .watch (watched[0]), .read_word (read_word[0]),
    .shared_word, .share, .stamp_capture (stamp_capture[0])
  );

  stamp_ring_memory memory_mutant (
    .clk (core_clk), .rst_n (core_rst_n),
    .stamp_read (stamp_read[1]), .stamp_write (stamp_write[1]),
    .stamp_address (stamp_address[1]), .stamp_data (stamp_data[1]),
    .bist_en (bist_en[1]), .guard (guard[1]), .short_men (short_men[1]),
    .bist_wen (bist_wen[1]), .bist_ren (bist_ren[1]), .bist_addr (bist_addr[1][7:0]),
    .bist_wdata (bist_wdata[1]), .watch (watched[1]), .read_word (read_word[1]),
    .shared_word, .share, .stamp_capture (stamp_capture[1])
  );

  // START FROM RESET
  // Registers and memories start free, so outputs are compared from the cycle after the
  // first one with the core reset asserted.
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      started <= 1'b1;
    end
  end

  // BIST AGAINST THE PORT ENABLE
  // A run starts only while the port is disabled, and no enable bit can be set until it is
  // done (specification, section Memory BIST), so enable is low whenever clear is high.
  always_comb begin
    if (bist_run[0]) begin
      assume (!enable);
    end
  end

  // WORDS WRITTEN IN THE RUN
  // The march writes every word before it reads it, and the collar compares the capture
  // register two cycles after the read (specification, section Memory BIST). A compare is
  // therefore taken only on a BIST read of a word that the run has written, or on a read that
  // writes through.
  logic [255:0] bist_written = '0;
  logic         bist_read;
  logic         checked_read;
  logic [1:0]   checked_delay;

  assign bist_read = bist_en[0] && short_men[0] && bist_ren[0];
  assign checked_read = bist_read && (bist_wen[0] || bist_written[bist_addr[0][7:0]]);

  always_ff @(posedge core_clk) begin
    if (!bist_en[0]) begin
      bist_written <= '0;
    end else if (short_men[0] && bist_wen[0]) begin
      bist_written[bist_addr[0][7:0]] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      checked_delay <= '0;
    end else begin
      checked_delay <= {checked_delay[0], checked_read};
    end
  end

  always_comb begin
    if (started && collar_original.short_compare) begin
      assume (checked_delay[1]);
    end
  end

  // FULL RING READS
  // A read with the fill count at 256 returns the stamp written 256 writes earlier.
  logic full_read;
  logic full_delay;

  assign full_read = !bist_en[0] && memory_original.stamp_men && stamp_read[0] && original.fill[8];
  assign share = RING ? full_read : checked_read;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      full_delay <= 1'b0;
    end else begin
      full_delay <= full_read;
    end
  end

  // COPIES IN STEP
  // Every register outside the time-stamp path is equal in both copies.
  always_comb begin
    if (started) begin
      assert (original.u_toggle_sync.stage1 == mutant.u_toggle_sync.stage1);
      assert (original.u_toggle_sync.stage2 == mutant.u_toggle_sync.stage2);
      assert (original.u_reset_sync.stage1 == mutant.u_reset_sync.stage1);
      assert (original.u_reset_sync.stage2 == mutant.u_reset_sync.stage2);
      assert (original.toggle_last == mutant.toggle_last);
      assert (original.toggle_edge == mutant.toggle_edge);
      assert (original.settle == mutant.settle);
      assert (original.enable_last == mutant.enable_last);
      assert (stamp_read[0] == stamp_read[1]);
      assert (stamp_write[0] == stamp_write[1]);
      assert (stamp_data[0] == stamp_data[1]);
      assert (original.fill == mutant.fill);
      assert (original.step == mutant.step);
      assert (original.full_work == mutant.full_work);
      assert (original.accept_work == mutant.accept_work);
      assert (original.n_work == mutant.n_work);
      assert (collar_original.run == collar_mutant.run);
      assert (collar_original.men == collar_mutant.men);
      assert (collar_original.bist_wen == collar_mutant.bist_wen);
      assert (collar_original.bist_ren == collar_mutant.bist_ren);
      assert (collar_original.hi == collar_mutant.hi);
      assert (collar_original.bist_addr == collar_mutant.bist_addr);
      assert (collar_original.data == collar_mutant.data);
      assert (collar_original.compare == collar_mutant.compare);
      assert (collar_original.fail_clear == collar_mutant.fail_clear);
      assert (collar_original.bist_en == collar_mutant.bist_en);
      assert (collar_original.changed == collar_mutant.changed);
      assert (collar_original.compare_delay == collar_mutant.compare_delay);
      assert (collar_original.data_delay == collar_mutant.data_delay);
      assert (collar_original.hi_delay == collar_mutant.hi_delay);
      assert (memory_original.capture_load == memory_mutant.capture_load);
    end
  end

  // RING ADDRESSES
  // Both addresses return to 0 on a fill clear and step on each write. The original's is the
  // count of writes modulo 256, and the mutant's is the same with bit 2 flipped on odd
  // addresses: from 2j the mutant steps to (2j ^ 4) + 1 = (2j + 1) ^ 4, and from (2j + 1) ^ 4
  // to 2j + 2.
  always_comb begin
    if (started) begin
      address_paired: assert (stamp_address[1] == paired(stamp_address[0]));
      fill_limit: assert (original.fill <= 9'd256);
      if (!original.fill[8]) begin
        address_filled: assert (stamp_address[0] == original.fill[7:0]);
      end
      if (original.fill != 9'd0) begin
        fill_functional: assert (!bist_en[0]);
      end
      if (stamp_read[0]) begin
        read_functional: assert (!bist_en[0]);
      end
      if (stamp_write[0]) begin
        write_functional: assert (!bist_en[0] && !collar_original.changed);
      end
    end
  end

  if (RING) begin : g_ring

    // EQUAL OUTPUTS
    always_comb begin
      if (started) begin
        instant_output: assert (instant[0] == instant[1]);
        stream_running_output: assert (stream_running[0] == stream_running[1]);
        busy_output: assert (busy[0] == busy[1]);
        fill_clear_output: assert (fill_clear[0] == fill_clear[1]);
        cts_output: assert (cts[0] == cts[1]);
        frame_n_output: assert (frame_n[0] == frame_n[1]);
        frame_cts_output: assert (frame_cts[0] == frame_cts[1]);
        frame_full_output: assert (frame_full[0] == frame_full[1]);
        assert (original.remainder == mutant.remainder);
      end
    end

    // RING CONTENTS
    // A word written since the last fill clear holds the same stamp in the original at its
    // address and in the mutant at the paired address.
    always_comb begin
      if (started && (original.fill[8] || watch < original.fill)) begin
        ring_word: assert (memory_original.word == memory_mutant.word);
      end
      if (started && full_delay) begin
        full_word: assert (memory_original.read_data == memory_mutant.read_data);
      end
    end

    // COMPUTATION WITH A FULL RING
    // It reads in its first step, has the word in the macro's output in the second and in
    // the capture register in the third.
    always_comb begin
      if (started && original.full_work) begin
        step_limit: assert (original.step <= 4'd9);
        if (original.step == 4'd1) begin
          full_step: assert (stamp_read[0] && original.fill[8] && !bist_en[0] && !collar_original.changed);
        end
        if (original.step == 4'd2) begin
          full_load: assert (full_delay && memory_original.capture_load);
        end
        if (original.step == 4'd3) begin
          full_capture: assert (stamp_capture[0] == stamp_capture[1]);
        end
        if (original.step >= 4'd4) begin
          difference_equal: assert (original.difference == mutant.difference);
          product_high_equal: assert (original.product_high == mutant.product_high);
          product_low_equal: assert (((original.product_low ^ mutant.product_low)
                                      & ~(20'hfffff >> (4 * (original.step - 4'd4)))) == '0);
        end
      end
    end

  end else begin : g_bist

    always_comb begin
      if (started) begin
        mbist_fail_output: assert (mbist_fail[0] == mbist_fail[1]);
      end
    end

    // WORD WRITTEN IN THE RUN
    always_comb begin
      if (started && bist_written[watch]) begin
        bist_word: assert (memory_original.word == memory_mutant.word);
      end
    end

    // COMPARED READ
    always_comb begin
      if (started && checked_delay[0]) begin
        bist_output: assert (memory_original.read_data == memory_mutant.read_data);
        bist_load: assert (memory_original.capture_load);
      end
      if (started && checked_delay[1]) begin
        bist_capture: assert (stamp_capture[0] == stamp_capture[1]);
      end
    end

  end

endmodule

// u_stamp with its port select, enables and capture register as the partition wires them.
module stamp_ring_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stamp_read,
  input  logic        stamp_write,
  input  logic [7:0]  stamp_address,
  input  logic [31:0] stamp_data,
  input  logic        bist_en,
  input  logic        guard,
  input  logic        short_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic [7:0]  watch,
  input  logic [31:0] read_word,
  input  logic [31:0] shared_word,
  input  logic        share,
  output logic [31:0] stamp_capture
);

  logic        stamp_men;
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  address;
  logic [31:0] wdata;

  assign stamp_men = (stamp_read || stamp_write) && !guard;
  assign men = bist_en ? short_men : stamp_men;
  assign wen = bist_en ? bist_wen : stamp_write;
  assign ren = bist_en ? bist_ren : stamp_read;
  assign address = bist_en ? bist_addr : stamp_address;
  assign wdata = bist_en ? bist_wdata : stamp_data;

  // MACRO
  // As the kit's behavioral model with every mask bit set, A_DOUT is a register that takes the
  // addressed word on a read and the new word on a read that writes. Only the watched word
  // is kept.
  logic [31:0] word;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (men && wen) begin
      if (address == watch) begin
        word <= wdata;
      end
      if (ren) begin
        read_data <= wdata;
      end
    end else if (men && ren) begin
      if (address == watch) begin
        read_data <= word;
      end else if (share) begin
        read_data <= shared_word;
      end else begin
        read_data <= read_word;
      end
    end
  end

  // CAPTURE REGISTER
  // The clock gate becomes an enable, which it is while scan_en is low.
  logic capture_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_load <= 1'b0;
    end else if (bist_en) begin
      capture_load <= short_men && bist_ren;
    end else begin
      capture_load <= stamp_men && stamp_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_capture <= '0;
    end else if (capture_load) begin
      stamp_capture <= read_data;
    end
  end

endmodule
