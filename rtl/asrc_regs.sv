// AXI4-Lite slave and register file, with one register slice per partition on a shared bus.
module asrc_regs (
  // CLOCKS AND RESETS
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // AXI4-LITE
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // PARTITION CONFIGURATION AND STATUS
  output logic         cfg_enable [4],
  output logic [31:0]  cfg_rate_inc [4],
  output logic [19:0]  cfg_n [4],
  output logic [23:0]  cfg_latency [4],
  output logic [31:0]  cfg_select [4],
  output logic [127:0] cfg_gain [4],
  input  logic         sts_idle [4],
  input  logic         sts_overrun [4],
  input  logic         sts_missed [4],
  input  logic [19:0]  sts_cts [4],

  // COEFFICIENT LOAD AND READBACK
  output logic         coef_write [4],
  output logic         coef_read [4],
  output logic [9:0]   coef_addr [4],
  output logic [31:0]  coef_wdata [4],
  input  logic         coef_rvalid [4],
  input  logic [31:0]  coef_rdata [4],

  // BIST CONTROLLER
  output logic [3:0]   port_enable_view,
  output logic [3:0]   port_idle,
  output logic         readback_busy,
  output logic         bist_request,
  input  logic         bist_accept,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic         bist_refused,
  input  logic [19:0]  bist_flags
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [3:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    WRITE_WAIT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_EXECUTE,
    READ_WAIT,
    READ_RESPONSE
  } axi_state_t;

  typedef enum logic [1:0] {
    COEF_WRITE,
    COEF_READ,
    BIST_START,
    STATUS_CLEAR
  } command_t;

  // AXI SLAVE STATE
  axi_state_t  state;
  logic        core_live;         // core domain out of reset
  logic        ready_rst_n;
  logic        write_request;
  logic        read_request;
  logic        write_ready;
  logic        read_ready;
  logic [15:2] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        address_load;
  logic        write_load;
  logic        rdata_load;
  logic        address_clk;
  logic        write_clk;
  logic        rdata_clk;

  // REGISTER FILE
  logic [3:0]  port_enable;
  logic [5:0]  coef_ctrl;

  // ADDRESS DECODE
  logic [15:0] byte_address;
  logic        select_id;
  logic        select_enable;
  logic        select_status;
  logic        select_coef_ctrl;
  logic        select_bist_ctrl;
  logic        select_bist_status;
  logic        select_bist_fail;
  logic        select_coef;
  logic        select_port;
  logic [1:0]  port;
  logic        select_rate;

  // WRITE CHECKS
  logic [3:0]  enable_sets;
  logic        write_refused;
  logic        write_command;
  logic        write_commit;
  logic        slice_write;
  logic [31:0] read_value;

  // COMMANDS TO THE CORE DOMAIN
  logic        command_toggle;
  command_t    command;
  logic        command_seen;
  logic        command_new;
  logic        response_toggle;
  logic        response_seen;
  logic        response_new;
  logic        response_error;
  logic [31:0] response_data;
  logic        readback_wait;
  logic [3:0]  readback_select;
  logic [3:0]  coef_touched;
  logic        coef_allowed;
  logic        status_clear;
  logic [3:0]  write_issue;
  logic [3:0]  write_again;       // the second write after a core reset
  logic [3:0]  read_issue;
  logic        write_start;
  logic        write_replay;
  logic [3:0]  write_wait;        // core edges since a coefficient write was issued, one bit each
  logic        write_owed;        // a write was cut by a core reset and is to be issued again

  // CORE-SIDE COPY LOADS
  logic        commit_seen;
  logic        accept_seen;
  logic [1:0]  settle;            // core cycles since both resets ended, up to two
  logic        config_load;
  logic        coef_bus_load;

  // PORT SLICES
  // Read data and coefficient read-back pass from slice to slice towards the centre: from
  // port 0 through port 1 on the west side, from port 3 through port 2 on the east side.
  logic [31:0] slice_read [4];
  logic        slice_rvalid [4];
  logic [31:0] slice_rdata [4];
  logic [31:0] chain_read [4];
  logic        chain_rvalid [4];
  logic [31:0] chain_rdata [4];
  logic [31:0] port_read;
  logic        readback_valid;
  logic [31:0] readback_data;

  // CORE-DOMAIN STATUS
  logic [3:0]  idle_bits;
  logic [3:0]  overrun_bits;
  logic [3:0]  missed_bits;
  logic [3:0]  overrun;
  logic [3:0]  missed;
  logic [3:0]  overrun_clear;
  logic [3:0]  missed_clear;

  // ADDRESS DECODE
  assign byte_address       = {address, 2'b00};
  assign select_id          = byte_address == 16'h0000;
  assign select_enable      = byte_address == 16'h0004;
  assign select_status      = byte_address == 16'h0008;
  assign select_coef_ctrl   = byte_address == 16'h0010;
  assign select_bist_ctrl   = byte_address == 16'h0020;
  assign select_bist_status = byte_address == 16'h0024;
  assign select_bist_fail   = byte_address == 16'h0028;
  assign select_coef        = address[15:12] == 4'h1;
  assign select_port        = address[15:12] == 4'h0 && address[11:8] >= 4'h1 && address[11:8] <= 4'h4;
  assign port               = 2'(address[11:8] - 4'h1);
  assign select_rate        = select_port && address[7:2] == 6'h00;

  // WRITE CHECKS
  assign enable_sets   = write_strobe[0] ? write_data[3:0] & ~port_enable : 4'b0000;
  assign write_refused = (select_coef && write_strobe != 4'hF)
                      || (select_enable && enable_sets != 4'b0000 && bist_busy)
                      || (select_rate && port_enable[port]);
  assign write_command = select_coef || select_status || (select_bist_ctrl && write_strobe[0] && write_data[0]);
  assign write_commit  = state == WRITE_EXECUTE && !write_refused && !write_command;

  // A port register is refused only by the RATE_INC rule, so the slices take the commit
  // without the other terms, which no port address meets. The BIST busy term arrives from
  // the core domain half an AXI cycle late, and on the slices' clock gates it set the top's
  // worst setup path.
  assign slice_write = state == WRITE_EXECUTE && !(select_rate && port_enable[port]);

  // The BIST controller treats an enable bit being written now as already set. A pin start
  // on the edge that commits the write is then refused, and the write never meets a start.
  assign port_enable_view = port_enable | (state == WRITE_EXECUTE && select_enable ? enable_sets : 4'b0000);

  // READY
  // The core reset also clears ready at once, so that no transfer is taken in a core reset
  // that begins while ready is raised.
  assign ready_rst_n   = axi_rst_n && core_rst_n;
  assign write_request = s_axi_awvalid && s_axi_wvalid && core_live && !write_owed;
  assign read_request  = s_axi_arvalid && core_live && !write_owed;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= state == IDLE && write_request;
      read_ready  <= state == IDLE && !write_request && read_request;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;

  // TRANSFER SEQUENCE
  assign response_new = response_toggle != response_seen;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state          <= IDLE;
      command_toggle <= 1'b0;
      command        <= COEF_WRITE;
      response_seen  <= 1'b0;
      s_axi_bvalid   <= 1'b0;
      s_axi_bresp    <= OKAY;
      s_axi_rvalid   <= 1'b0;
      s_axi_rresp    <= OKAY;
    end else begin
      unique case (state)
        IDLE: begin
          if (write_request) begin
            state <= WRITE_ACCEPT;
          end else if (read_request) begin
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          if (write_ready) begin
            state <= WRITE_EXECUTE;
          end else begin
            state <= IDLE;
          end
        end

        WRITE_EXECUTE: begin
          if (write_refused) begin
            state        <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= SLVERR;
          end else if (write_command) begin
            state          <= WRITE_WAIT;
            command_toggle <= !command_toggle;
            command        <= select_coef ? COEF_WRITE : select_status ? STATUS_CLEAR : BIST_START;
          end else begin
            state        <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= OKAY;
          end
        end

        WRITE_WAIT: begin
          if (response_new) begin
            state         <= WRITE_RESPONSE;
            response_seen <= response_toggle;
            s_axi_bvalid  <= 1'b1;
            s_axi_bresp   <= response_error ? SLVERR : OKAY;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state        <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end

        READ_ACCEPT: begin
          if (read_ready) begin
            state <= READ_EXECUTE;
          end else begin
            state <= IDLE;
          end
        end

        READ_EXECUTE: begin
          if (select_coef) begin
            state          <= READ_WAIT;
            command_toggle <= !command_toggle;
            command        <= COEF_READ;
          end else begin
            state        <= READ_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= OKAY;
          end
        end

        READ_WAIT: begin
          if (response_new) begin
            state         <= READ_RESPONSE;
            response_seen <= response_toggle;
            s_axi_rvalid  <= 1'b1;
            s_axi_rresp   <= response_error ? SLVERR : OKAY;
          end
        end

        default: begin
          if (s_axi_rready) begin
            state        <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // TRANSFER REGISTERS
  // Each gate is also open during the AXI reset, so that the simulator applies a reset that
  // is held low from time zero.
  assign address_load = (state == WRITE_ACCEPT && write_ready)
                     || (state == READ_ACCEPT && read_ready)
                     || !axi_rst_n;
  assign write_load   = (state == WRITE_ACCEPT && write_ready) || !axi_rst_n;
  assign rdata_load   = (state == READ_EXECUTE && !select_coef)
                     || (state == READ_WAIT && response_new)
                     || !axi_rst_n;

  asrc_clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  asrc_clock_gate u_write_gate (
    .clk         (axi_clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  asrc_clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge address_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      address <= '0;
    end else if (state == WRITE_ACCEPT) begin
      address <= s_axi_awaddr[15:2];
    end else begin
      address <= s_axi_araddr[15:2];
    end
  end

  always_ff @(posedge write_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_data   <= '0;
      write_strobe <= '0;
    end else begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge rdata_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
    end else if (state == READ_WAIT) begin
      s_axi_rdata <= response_data;
    end else begin
      s_axi_rdata <= read_value;
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'h0000_0000;
    if (select_id)
      read_value = 32'h4153_5243;
    else if (select_enable)
      read_value = {28'h0, port_enable};
    else if (select_status)
      read_value = {20'h0, missed, overrun, idle_bits};
    else if (select_coef_ctrl)
      read_value = {26'h0, coef_ctrl};
    else if (select_bist_status)
      read_value = {28'h0, bist_refused, bist_fail, bist_done, bist_busy};
    else if (select_bist_fail)
      read_value = {12'h0, bist_flags};
    else if (select_port)
      read_value = port_read;
  end

  // GLOBAL REGISTERS
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      port_enable <= 4'b0000;
      coef_ctrl   <= 6'h0F;
    end else if (write_commit && write_strobe[0]) begin
      if (select_enable) begin
        port_enable <= write_data[3:0];
      end
      if (select_coef_ctrl) begin
        coef_ctrl <= write_data[5:0];
      end
    end
  end

  // CORE-SIDE COPY LOADS
  // The slices' core-side copies of the AXI registers load in the core cycle after an AXI
  // edge that can change them: a write commit for the configuration, an accepted transfer for
  // the coefficient address and data. They also load while either reset is asserted and for
  // two cycles after both have ended, so that an AXI reset clears the copies and a core reset
  // gets the held values back, each without a write.
  always_ff @(posedge core_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      commit_seen <= 1'b0;
      accept_seen <= 1'b0;
      settle      <= 2'b00;
    end else begin
      commit_seen <= write_commit;
      accept_seen <= address_load;
      settle      <= {settle[0], 1'b1};
    end
  end

  assign config_load   = commit_seen || !settle[1];
  assign coef_bus_load = accept_seen || !settle[1];

  for (genvar p = 0; p < 4; p++) begin : g_port

    asrc_cfg_slice #(
      .PORT (2'(p))
    ) u_slice (
      .axi_clk          (axi_clk),
      .axi_rst_n        (axi_rst_n),
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .scan_en          (scan_en),
      .bus_address      (address),
      .bus_write_data   (write_data),
      .bus_write_strobe (write_strobe),
      .bus_write        (slice_write),
      .read_in          (chain_read[p]),
      .read_out         (slice_read[p]),
      .config_load      (config_load),
      .coef_bus_load    (coef_bus_load),
      .port_enable      (port_enable[p]),
      .write_issue      (write_issue[p] || write_again[p]),
      .read_issue       (read_issue[p]),
      .readback_port    (coef_ctrl[5:4]),
      .coef_rvalid_in   (chain_rvalid[p]),
      .coef_rdata_in    (chain_rdata[p]),
      .coef_rvalid_out  (slice_rvalid[p]),
      .coef_rdata_out   (slice_rdata[p]),
      .idle             (idle_bits[p]),
      .overrun          (overrun_bits[p]),
      .missed           (missed_bits[p]),
      .cfg_enable       (cfg_enable[p]),
      .cfg_rate_inc     (cfg_rate_inc[p]),
      .cfg_n            (cfg_n[p]),
      .cfg_latency      (cfg_latency[p]),
      .cfg_select       (cfg_select[p]),
      .cfg_gain         (cfg_gain[p]),
      .sts_idle         (sts_idle[p]),
      .sts_overrun      (sts_overrun[p]),
      .sts_missed       (sts_missed[p]),
      .sts_cts          (sts_cts[p]),
      .coef_write       (coef_write[p]),
      .coef_read        (coef_read[p]),
      .coef_addr        (coef_addr[p]),
      .coef_wdata       (coef_wdata[p]),
      .coef_rvalid      (coef_rvalid[p]),
      .coef_rdata       (coef_rdata[p])
    );

  end

  // The outermost slices on each side start their chains from zero.
  assign chain_read[0]   = 32'h0000_0000;
  assign chain_read[1]   = slice_read[0];
  assign chain_read[2]   = slice_read[3];
  assign chain_read[3]   = 32'h0000_0000;
  assign chain_rvalid[0] = 1'b0;
  assign chain_rvalid[1] = slice_rvalid[0];
  assign chain_rvalid[2] = slice_rvalid[3];
  assign chain_rvalid[3] = 1'b0;
  assign chain_rdata[0]  = 32'h0000_0000;
  assign chain_rdata[1]  = slice_rdata[0];
  assign chain_rdata[2]  = slice_rdata[3];
  assign chain_rdata[3]  = 32'h0000_0000;

  assign port_read      = slice_read[1] | slice_read[2];
  assign readback_valid = slice_rvalid[1] | slice_rvalid[2];
  assign readback_data  = slice_rdata[1] | slice_rdata[2];

  assign port_idle = idle_bits;

  // CORE-DOMAIN COMMANDS
  // Every command toggles once and gets exactly one response toggle back. Both ends are
  // cleared by the AXI reset alone, so a core reset neither repeats nor loses a command.
  assign command_new     = command_toggle != command_seen;
  assign readback_select = 4'b0001 << coef_ctrl[5:4];
  assign coef_touched    = command == COEF_READ ? readback_select : coef_ctrl[3:0];
  assign coef_allowed    = core_live
                        && !bist_busy
                        && !bist_accept
                        && (coef_touched & (port_enable | ~idle_bits)) == 4'b0000;
  assign bist_request    = command_new && command == BIST_START && core_live;
  assign status_clear    = command_new && command == STATUS_CLEAR;
  assign write_start     = (command_new && command == COEF_WRITE && coef_allowed) || write_replay;
  assign readback_busy   = readback_wait;

  always_ff @(posedge core_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      command_seen    <= 1'b0;
      response_toggle <= 1'b0;
      response_error  <= 1'b0;
      response_data   <= '0;
      readback_wait   <= 1'b0;
    end else begin
      command_seen <= command_toggle;
      if (command_new) begin
        unique case (command)
          COEF_WRITE: begin
            response_toggle <= !response_toggle;
            response_error  <= !coef_allowed;
            response_data   <= '0;
          end
          COEF_READ: begin
            if (coef_allowed) begin
              readback_wait <= 1'b1;
            end else begin
              response_toggle <= !response_toggle;
              response_error  <= 1'b1;
              response_data   <= '0;
            end
          end
          BIST_START: begin
            response_toggle <= !response_toggle;
            response_error  <= !bist_request || !bist_accept;
            response_data   <= '0;
          end
          default: begin
            response_toggle <= !response_toggle;
            response_error  <= 1'b0;
            response_data   <= '0;
          end
        endcase
      end else if (readback_wait && !core_live) begin
        readback_wait   <= 1'b0;
        response_toggle <= !response_toggle;
        response_error  <= 1'b1;
        response_data   <= '0;
      end else if (readback_wait && readback_valid) begin
        readback_wait   <= 1'b0;
        response_toggle <= !response_toggle;
        response_error  <= 1'b0;
        response_data   <= readback_data;
      end
    end
  end

  // COEFFICIENT WRITES THROUGH A CORE RESET
  // A write is answered when it is issued, at edge I. It passes write_issue, the slice's
  // coef_write and the partition's coef_load, which the core reset clears, and reaches the
  // memories at I+3. Each partition synchronizes core_rst_n itself, one edge before or after
  // this level at most, so a reset seen here at any of edges I+1 to I+4 may have cut the write.
  // The write is then issued again two edges after the reset ends, when the slices hold its
  // address and data again and every partition is out of reset. No transfer is accepted until
  // the second write is through, so that nothing can change the address, data or COEF_CTRL
  // first, or overtake the write.
  //
  // I is never an AXI edge, but the second write's issue can be. An AXI reset just after it
  // would clear the address and data that the slices then reload, so the second write's strobe
  // is cleared by either reset. An AXI reset clears the owed write too, since its address and
  // data are gone.
  assign write_replay = write_owed && core_live && settle[1] && write_wait == 4'b0000;

  always_ff @(posedge core_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_wait <= 4'b0000;
      write_owed <= 1'b0;
    end else begin
      write_wait <= {write_wait[2:0] & {3{core_live}}, write_start};
      if (!core_live && write_wait != 4'b0000) begin
        write_owed <= 1'b1;
      end else if (write_wait[3]) begin
        write_owed <= 1'b0;
      end
    end
  end

  // COEFFICIENT STROBES
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_issue <= 4'b0000;
      read_issue  <= 4'b0000;
    end else begin
      write_issue <= command_new && command == COEF_WRITE && coef_allowed ? coef_ctrl[3:0] : 4'b0000;
      read_issue  <= command_new && command == COEF_READ && coef_allowed ? readback_select : 4'b0000;
    end
  end

  always_ff @(posedge core_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      write_again <= 4'b0000;
    end else begin
      write_again <= write_replay ? coef_ctrl[3:0] : 4'b0000;
    end
  end

  // PORT STATUS FLAGS
  // These belong to the register file, so only the AXI reset clears them. A set in the
  // cycle of a clear wins.
  assign overrun_clear = status_clear && write_strobe[0] ? write_data[7:4] : 4'b0000;
  assign missed_clear  = status_clear && write_strobe[1] ? write_data[11:8] : 4'b0000;

  always_ff @(posedge core_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      overrun <= 4'b0000;
      missed  <= 4'b0000;
    end else begin
      overrun <= (overrun & ~overrun_clear) | overrun_bits;
      missed  <= (missed & ~missed_clear) | missed_bits;
    end
  end

endmodule
