Liffey-ASRC interface
=====================

This is what an integrator and a testbench see of ``asrc_top``: its ports, its registers and
the outcome wherever two requests meet on one address or resource. The function behind them
is in the Liffey-ASRC specification. Every handshake is valid/ready, and a transfer happens
on a rising edge of its clock at which both are high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - 115.2 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - north
     - core reset, active low, which must stay low for at least 4 core cycles
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - 57.6 MHz, core_clk divided by 2, rising edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - north
     - AXI reset, active low
   * - ``up_valid``, ``up_ready``
     - in, out
     - 1, 1
     - core_clk
     - north
     - upstream handshake
   * - ``up_sample``
     - in
     - 192
     - core_clk
     - north
     - 8 channels of 24 bits, channel c in bits 24c+23..24c
   * - ``up_mask``
     - in
     - 8
     - core_clk
     - north
     - channel-valid mask, bit c for channel c
   * - ``up_timestamp``
     - in
     - 32
     - core_clk
     - north
     - source presentation time, in core-clock ticks
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
     - axi_clk
     - north
     - byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - axi_clk
     - north
     - write address handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - axi_clk
     - north
     - write data and byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - axi_clk
     - north
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - north
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - axi_clk
     - north
     - write response handshake
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - axi_clk
     - north
     - read address handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - axi_clk
     - north
     - read data and response
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - axi_clk
     - north
     - read data handshake
   * - ``portN_valid``, ``portN_ready``
     - out, in
     - 1
     - core_clk
     - south, under partition N
     - output frame handshake, N = 0 to 3
   * - ``portN_sample``
     - out
     - 192
     - core_clk
     - south
     - 8 converted channels
   * - ``portN_mask``
     - out
     - 8
     - core_clk
     - south
     - output channel-valid mask
   * - ``portN_n``, ``portN_cts``
     - out
     - 20, 20
     - core_clk
     - south
     - N and CTS carried by the frame
   * - ``portN_update``
     - out
     - 1
     - core_clk
     - south
     - the frame carries N/CTS values not yet accepted by the sink
   * - ``streamN_clk``
     - in
     - 1
     -
     - south
     - port N's stream clock, TMDS clock / 8, up to 75 MHz
   * - ``streamN_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - port N's stream reset, active low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - core_clk
     - west
     - scan chains 0 to 15
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - core_clk
     - west
     - scan shift enable, test mode
   * - ``bist_start``
     - in
     - 1
     - core_clk
     - west
     - BIST start, on a rising edge
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - core_clk
     - west
     - BIST result

Upstream input
--------------

A frame is taken on each ``core_clk`` edge at which ``up_valid`` and ``up_ready`` are high.
``up_ready`` is a register and does not depend on ``up_valid`` in the same cycle. It is
low from the second core edge that samples ``core_rst_n`` low and rises at the earliest at
the third core edge that samples it high. It is also low while any partition has no credit
left and while a BIST run is pending or running. A source may keep ``up_valid`` high and
present a new frame on every cycle. Frames are never dropped once accepted.

Port outputs
------------

``portN_valid`` rises with a new frame and stays high, with the frame unchanged, until the
cycle in which ``portN_ready`` is high. ``portN_ready`` acts in the same cycle; it is not
registered inside the block. A frame completed while the previous one is still waiting is
dropped and sets the port's overrun flag. The N/CTS update strobe is held as the
specification says, so a dropped frame never loses an update.

``portN_valid`` is low during a core reset and while the port is disabled, apart from the
frame of a filter pass in flight when the port was disabled and a frame already waiting in
the output register, which stay until they are accepted.

AXI4-Lite
---------

The slave handles one transfer at a time. It accepts a write when ``s_axi_awvalid`` and
``s_axi_wvalid`` are both high, raising ``s_axi_awready`` and ``s_axi_wready`` together for
one cycle. If a write and a read are both requested in the same cycle, the write is taken
first and the read after its response has been accepted. Reads and writes complete in the
order in which they are accepted.

Every register is 32 bits wide and word aligned. Bits 1..0 of the address are ignored.
An address that is not listed reads 0 and ignores writes, with OKAY, and bits outside a
register's fields read 0 and ignore writes. Writes to registers use ``s_axi_wstrb`` per
byte. A coefficient write needs all four strobes, or it gets SLVERR and nothing is written.
A write to ``PORT_ENABLE`` or a port register reaches the partition's pins at the third core
edge after its handshake.

A response is SLVERR in the cases listed under Conflicts below; nothing is then written.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x41535243
     - block identifier
   * - 0x0004
     - ``PORT_ENABLE``
     - RW
     - 0
     - [3:0] enable of port 0 to 3
   * - 0x0008
     - ``PORT_STATUS``
     - RO, W1C
     - 0x0000000F, with every port idle
     - [3:0] idle (RO), [7:4] overrun (W1C), [11:8] missed (W1C). Idle means that the port
       is disabled and has no filter pass or CTS computation in flight. A frame waiting in
       the output register does not count.
   * - 0x0010
     - ``COEF_CTRL``
     - RW
     - 0x0000000F
     - [3:0] ports written by a coefficient load, [5:4] port read back
   * - 0x0020
     - ``BIST_CTRL``
     - WO
     - 0
     - [0] write 1 to start a run; reads 0
   * - 0x0024
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] busy (pending or running), [1] done, [2] fail, [3] pin start refused
   * - 0x0028
     - ``BIST_FAIL``
     - RO
     - 0
     - [19:0] fail flag of each macro, bits as listed under Memory BIST
   * - 0x0100 + 0x100 N
     - ``RATE_INC``
     - RW
     - 0
     - [31:0] phase increment per stream clock cycle, at most 2^29, so that instants are at
       least 8 stream cycles apart
   * - 0x0104 + 0x100 N
     - ``N_VALUE``
     - RW
     - 6144
     - [19:0] HDMI N
   * - 0x0108 + 0x100 N
     - ``LATENCY``
     - RW
     - 24000
     - [23:0] playout delay ``L`` in core cycles
   * - 0x010C + 0x100 N
     - ``CTS``
     - RO
     - 0
     - [19:0] current CTS of port N
   * - 0x0120 + 0x100 N + 4 j
     - ``CHANNEL`` j, j = 0 to 7
     - RW
     - 0x0000_4000 + (j << 16)
     - [15:0] gain, [19:16] select (0 to 7 source channel, 8 to 15 mute)
   * - 0x1000 to 0x1FFC
     - coefficient window
     - RW
     - none
     - word c = (address - 0x1000) / 4; [15:0] and [31:16] as the specification's
       coefficient table gives

Memory BIST
-----------

One run tests all 20 macros in parallel and gives one fail flag per macro. A run is started
and read as follows:

#. Clear ``PORT_ENABLE`` and wait until ``PORT_STATUS`` [3:0] reads 0xF, because a start
   is accepted only while every port is disabled and idle.
#. Start the run with a rising edge of ``bist_start`` or a write of 1 to ``BIST_CTRL`` bit 0.
   An AXI start gets OKAY when it is accepted and SLVERR when it is refused. A pin start
   that is refused sets ``BIST_STATUS`` bit 3 and leaves the last result in place.
#. Wait until ``bist_done`` is high, or poll ``BIST_STATUS`` until bit 1 (done) is set.
   Bit 0 (busy) is set in the cycle after the accepted start and falls in the cycle in
   which done is set.
#. Read the result: ``bist_fail`` and ``BIST_STATUS`` bit 2 are high if any macro failed,
   and ``BIST_FAIL`` gives the flag of each macro.
#. Load the coefficients again before a port is enabled, because the run leaves every
   memory at 0.

An accepted start clears ``bist_done``, ``bist_fail``, ``BIST_FAIL`` and ``BIST_STATUS``
bits 1 to 3. The result then holds until the next accepted start. ``BIST_STATUS`` and
``BIST_FAIL`` belong to the BIST controller, so the core reset clears them and the AXI reset
keeps them. The run length is given in the Liffey-ASRC specification (section Memory BIST).

The flags of partition ``u_portN`` are ``BIST_FAIL`` bits 5N to 5N+4, in the order of its
collar: both history memories, both coefficient memories, then the time-stamp memory. A
flag is set when any read of its macro returned a word other than the background written.

.. table:: ``BIST_FAIL`` bits
   :widths: auto

   ===  ===========  =======================  ===================================
   Bit  Partition    Instance                 Macro
   ===  ===========  =======================  ===================================
   0    ``u_port0``  ``u_port0.u_hist0``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   1    ``u_port0``  ``u_port0.u_hist1``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   2    ``u_port0``  ``u_port0.u_coef_even``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   3    ``u_port0``  ``u_port0.u_coef_odd``   ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   4    ``u_port0``  ``u_port0.u_stamp``      ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   5    ``u_port1``  ``u_port1.u_hist0``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   6    ``u_port1``  ``u_port1.u_hist1``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   7    ``u_port1``  ``u_port1.u_coef_even``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   8    ``u_port1``  ``u_port1.u_coef_odd``   ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   9    ``u_port1``  ``u_port1.u_stamp``      ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   10   ``u_port2``  ``u_port2.u_hist0``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   11   ``u_port2``  ``u_port2.u_hist1``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   12   ``u_port2``  ``u_port2.u_coef_even``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   13   ``u_port2``  ``u_port2.u_coef_odd``   ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   14   ``u_port2``  ``u_port2.u_stamp``      ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   15   ``u_port3``  ``u_port3.u_hist0``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   16   ``u_port3``  ``u_port3.u_hist1``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   17   ``u_port3``  ``u_port3.u_coef_even``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   18   ``u_port3``  ``u_port3.u_coef_odd``   ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   19   ``u_port3``  ``u_port3.u_stamp``      ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   ===  ===========  =======================  ===================================

The netlists flatten the memory wrappers, and each macro cell keeps its RTL path as its
name (``u_coef_odd.u_mem`` in the partition). The cell of bit 8 is therefore
``u_coef_odd.u_mem`` in ``u_port1``.

Coefficient load and readback
-----------------------------

A write to the coefficient window goes to every port selected in ``COEF_CTRL`` [3:0]. A read
returns the word from the port in ``COEF_CTRL`` [5:4]. Both are checked at the third core
edge after their handshake, and accepted only if every port that they touch is idle (its
``PORT_ENABLE`` bit is 0 and its partition reports ``sts_idle``) and no BIST run is pending
or running, counting a start accepted at that edge. Otherwise the transfer gets SLVERR and
no port is written, and a refused read returns 0.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Coefficient load or readback against a filter pass
     - The transfer gets SLVERR unless every port it touches is disabled and idle, so a
       load never meets a filter read. Disabling a port lets its pass in flight finish;
       the port reports idle once it has.
   * - BIST start against functional use
     - Refused (SLVERR, or the refused flag for the pin) unless every port is disabled and
       idle.
   * - Port enable, coefficient load or readback during a BIST run
     - SLVERR while the run is pending or running. Writes that clear enable bits are
       accepted.
   * - ``RATE_INC`` write while the port is enabled
     - SLVERR. The stream domain reads ``RATE_INC`` without a handshake, so it may change
       only while the port is disabled.
   * - AXI during a core reset
     - No new transfer is accepted. A transfer already accepted completes. ``awready``,
       ``wready`` and ``arready`` can rise from the first AXI edge after the third core edge
       that samples ``core_rst_n`` high. A coefficient transfer that reaches the core domain
       (third core edge after its handshake) while the reset is asserted gets SLVERR, nothing
       is written, and a read returns 0. So does a readback that the reset cuts before its
       word returns. A coefficient write that got OKAY is in the memories of every port it
       selected once the reset ends. If the top's synchronized reset asserted 3 to 6 core
       edges after the write's handshake, the write is issued again and reaches the memories
       at the eighth core edge at which the top's synchronizer samples ``core_rst_n`` high,
       and the ready signals can rise only from the first AXI edge after the ninth.
   * - AXI during an AXI reset
     - Nothing is accepted or answered. A transfer in flight is lost. A coefficient write in
       flight is written in full or not at all, and no other word is written. A write that a
       core reset has cut and that is not yet written again is dropped, so each port it
       selected may hold the old word or the new one, and software writes it again.
   * - Upstream burst against history writes
     - ``up_ready`` drops when any partition runs out of credit. No frame is lost.
   * - Output back-pressure against new frames
     - The waiting frame is kept and the new one is dropped, with the overrun flag. The
       N/CTS update is kept.
   * - New sample instant during a filter pass
     - The instant is dropped, with the missed flag.
   * - AXI write and read requested in one cycle
     - The write goes first. A write counts as requested only when ``s_axi_awvalid`` and
       ``s_axi_wvalid`` are both high.
   * - BIST start while a run is pending or running
     - Refused (SLVERR, or the refused flag for the pin).
   * - Pin start at one of the two core edges after the handshake of a ``PORT_ENABLE`` write
       that sets a bit
     - The enable bit counts as set, so the start is refused and the write gets OKAY. A pin
       start accepted at the handshake edge or earlier starts the run, and the write gets
       SLVERR.
   * - Pin start accepted at the edge that accepts an AXI start, 3 core edges after its
       handshake
     - One run, and the AXI write gets OKAY. A pin start accepted earlier starts the run, and
       the AXI write gets SLVERR.
   * - Coefficient transfer against a BIST start
     - A coefficient transfer is checked at the third core edge after its handshake. It gets
       SLVERR if a BIST start has been accepted by then (a read returns 0).
   * - ``bist_start`` held high through a core reset
     - No run. A start needs a rising edge seen after the reset.
   * - ``PORT_STATUS`` flag set and cleared in one cycle
     - The flag stays set.
   * - ``test_mode`` falls with the reset pins high, after a shift
     - Every domain stays in reset for 2 to 3 edges of its own clock and then starts as
       after power-up, whatever the shift left in its reset synchronizer (Liffey-ASRC
       specification, section Scan). The ports accept nothing meanwhile, no port output is
       valid, and the registers read their reset values once the AXI domain is out of reset.
       Release 1.3 needs every reset pin held low for 2 core cycles before the fall instead.
   * - ``test_mode`` falls while a stream clock or ``axi_clk`` is high
     - The clock mux gives that domain a short rising edge, which counts as one of its 2 to 3
       edges in reset.

Partition ports
---------------

``asrc_port`` has these ports. The north edge carries all but ``out_*``, ``stream_clk`` and
``stream_rst_n``, which are on the south edge. No pins are on the west or east edges.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``stream_clk``, ``stream_rst_n``
     - in
     - 1, 1
     - the port's stream clock and reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3, 3
     - the partition's scan chains
   * - ``bc_valid``
     - in
     - 1
     - broadcast frame strobe
   * - ``bc_sample``, ``bc_mask``, ``bc_timestamp``
     - in
     - 192, 8, 32
     - broadcast frame
   * - ``bc_done``
     - out
     - 1
     - one pulse for each frame written to history
   * - ``tb_count``
     - in
     - 32
     - time base
   * - ``cfg_enable``
     - in
     - 1
     - port enable
   * - ``cfg_rate_inc``, ``cfg_n``, ``cfg_latency``
     - in
     - 32, 20, 24
     - ``RATE_INC``, ``N_VALUE`` and ``LATENCY``
   * - ``cfg_select``, ``cfg_gain``
     - in
     - 32, 128
     - 4-bit select and 16-bit gain of output channel j in bits 4j+3..4j and 16j+15..16j
   * - ``sts_idle``
     - out
     - 1
     - high while the port is disabled and has no filter pass or CTS computation in flight.
       A frame waiting in the output register does not count.
   * - ``sts_overrun``, ``sts_missed``
     - out
     - 1, 1
     - one-cycle pulses for an overrun and a missed instant, each high in the cycle after the
       dropped frame's edge or after the instant is raised
   * - ``sts_cts``
     - out
     - 20
     - current CTS
   * - ``coef_write``, ``coef_read``
     - in
     - 1, 1
     - one-cycle load and readback strobes
   * - ``coef_addr``, ``coef_wdata``
     - in
     - 10, 32
     - coefficient word and data
   * - ``coef_rvalid``, ``coef_rdata``
     - out
     - 1, 32
     - readback data, one pulse
   * - ``mbist_en``
     - in
     - 1
     - BIST enable (A_BIST_EN)
   * - ``mbist_men``, ``mbist_wen``, ``mbist_ren``, ``mbist_hi``
     - in
     - 1 each
     - BIST memory enable, write, read, and upper half (addresses 256 to 511)
   * - ``mbist_addr``, ``mbist_data``, ``mbist_cmp``, ``mbist_clear``
     - in
     - 9, 1, 1, 1
     - BIST address, background bit, compare strobe and clear of the flags. ``mbist_cmp`` is
       high in the same cycle as ``mbist_ren``. The collar compares three cycles later, when
       the capture register holds the word.
   * - ``mbist_fail``
     - out
     - 5
     - sticky fail flags of the five macros
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - output frame handshake
   * - ``out_sample``, ``out_mask``, ``out_n``, ``out_cts``, ``out_update``
     - out
     - 192, 8, 20, 20, 1
     - output frame
