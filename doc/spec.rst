Liffey-ASRC specification
=========================

Liffey-ASRC is the audio clock regenerator and mixer of a four-port DisplayPort MST docking
splitter. It takes one 8-channel, 24-bit LPCM stream from the upstream MST depacketizer and
delivers four independently rate-converted copies of it, one for each downstream HDMI port,
together with the N and CTS values that each HDMI sink needs to regenerate its audio clock.
It is built in IHP SG13G2 as a top level, ``asrc_top``, holding four placements of one
hardened partition, ``asrc_port``. The core clock is 115.2 MHz, so one 192 kHz sample
period is exactly 600 core cycles.

Ports, registers and the outcome of concurrent requests are given in the interface
specification (Liffey-ASRC interface). This document gives the function, the arithmetic and
the physical plan. Every number that the testbench and the reference model need is stated
once, here or there.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Placed as
     - Own cells (estimate)
     - Own cells (synthesized)
     - SRAM macros
   * - ``asrc_top``
     - the block
     - 12,500
     - 7,882
     - none
   * - ``asrc_port``
     - ``u_port0`` to ``u_port3``
     - 18,000 each
     - 16,052 each
     - 5 each, 20 in all

The synthesized counts are those of release 1.7 (run R12; the partition's as in run R10),
with two MAC lanes and the clock gates. Release 1.4 (run R9) had 17,799 and 10,005, with the
hold muxes that the gates replace. The top's estimate was high. Its size is taken as synthesized, and
no logic is added to reach the estimate.

The partition contains these units:

* ``asrc_history``, the history writer, which stores broadcast frames in the two history
  memories.
* ``asrc_interp`` with ``LANES`` copies of ``asrc_mac_lane``, the polyphase interpolator.
* ``asrc_ratio``, the ratio tracker, which places each port sample instant in the source
  history.
* ``asrc_mixer``, the per-channel source select and gain.
* ``asrc_ncts``, the N/CTS generator with the stream-clock domain.
* ``asrc_bist_port``, the memory BIST collar.

The top contains the AXI4-Lite register file (``asrc_regs``), which holds each port's
registers and the core-domain registers that face its partition in a slice of their own
(``asrc_cfg_slice``) on one shared register bus, the time base
(``asrc_timebase``), input capture and broadcast (``asrc_capture``) and the memory BIST
controller (``asrc_mbist``). SRAMs, clock gates, clock muxes, synchronizers and reset
synchronizers are used only through the wrappers ``asrc_sram_256x48``,
``asrc_sram_512x32``, ``asrc_sram_256x32``, ``asrc_clock_gate``, ``asrc_clock_mux``,
``asrc_sync`` and ``asrc_reset_sync``.

``LANES`` is a parameter of ``asrc_port`` with the values 1, 2 or 4. It is set once in the
RTL and never overridden at instantiation. Its chosen value and the cell counts behind the
choice are recorded in the run records.

Number formats
--------------

* Samples are 24-bit two's complement. Channel ``c`` of a 192-bit sample bus occupies bits
  ``24c+23`` to ``24c``.
* Prototype filter coefficients are 16-bit two's complement, scaled by 2^-15.
* Interpolated coefficients are 18-bit two's complement, scaled by 2^-17.
* Gains are 16-bit two's complement, scaled by 2^-14, so 0x4000 is unity.
* ``>>>`` is an arithmetic right shift (a floor division by a power of two). ``sat24(v)``
  clamps ``v`` to the range -8,388,608 to 8,388,607.
* Time-base values and time stamps are 32-bit and wrap. A difference of two of them is
  taken modulo 2^32 and read as a signed 32-bit number where this document says signed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Period
     - Registers
   * - ``core_clk``
     - ``core_clk``
     - 8.680 ns
     - all but those below, both levels
   * - ``axi_clk``
     - ``axi_clk``
     - 17.360 ns, core_clk divided by 2, in phase
     - AXI slave and register file at the top
   * - ``stream0_clk`` to ``stream3_clk``
     - ``stream0_clk`` to ``stream3_clk``
     - 13.333 ns at the shortest, asynchronous to all others
     - each port's stream domain
   * - ``stream_clk``
     - ``stream_clk`` of the partition
     - 13.333 ns at the shortest
     - the partition's stream domain

The AXI clock enters at its own pin, because a port on a divided clock must receive that
clock at the boundary. Transfers between ``axi_clk`` and ``core_clk`` are synchronous and
fully timed, with no synchronizer and no timing exception.

Each stream clock is the HDMI port's TMDS character clock divided by 8, at most 75 MHz.
Transfers from a stream domain to the core domain use a toggle through a two-flop
synchronizer. The data that travels with the toggle (the stream-clock time stamp) is held
in the stream domain until the next toggle, at least 8 stream cycles later.

Resets
~~~~~~

All resets are active low. Each domain of each level has its own reset synchronizer.

* ``core_rst_n`` and ``axi_rst_n`` are synchronized on both edges. The pin is sampled by a
  two-flop synchronizer in its own clock, and the synchronizer's output drives the domain's
  register resets. A reset therefore asserts and releases on a clock edge of its domain, and
  every path from a reset register through a cleared register into the other synchronous
  domain is timed like any other path.
* ``streamN_rst_n`` (``stream_rst_n`` at the partition) asserts asynchronously and is
  released through a two-flop synchronizer, because the stream clock may be stopped while a
  sink is unplugged.
* In test mode (``test_mode`` = 1) each reset synchronizer passes its pin straight through,
  so that the tester controls every reset. Two exit flip-flops in each synchronizer, cleared
  while ``test_mode`` is 1, hold the domain in reset after ``test_mode`` falls (section Scan).

The outcome of a reset of one domain alone, in the middle of traffic, is as follows. The
other domains keep running.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the ports see
   * - ``core_rst_n``
     - Every core-domain register of both levels: the time base (to 0), capture and
       broadcast, the credits (back to 4), every history writer's buffer, write index and
       valid count, every ratio tracker, interpolator and mixer, every output register,
       every CTS fill count, remainder and CTS value, the BIST controller and every fail
       flag. Memory contents and the AXI-domain registers (configuration and the sticky
       ``PORT_STATUS`` flags) are kept. The core-domain registers that carry ``RATE_INC``
       to the stream domain have no reset, so each port's accumulator keeps its rate.
     - ``up_ready`` is low from the second core edge that samples ``core_rst_n`` low and
       rises at the earliest at the third core edge that samples it high. Every
       ``portN_valid`` is low. The AXI slave raises no ``awready``, ``wready`` or
       ``arready`` while the core domain is in reset, and an AXI transfer already accepted
       completes with its response. A coefficient write that got OKAY is in the memories
       once the reset ends, unless an AXI reset comes first (Liffey-ASRC interface, section
       Conflicts).
   * - ``axi_rst_n``
     - The AXI slave and every register of the register file, which return to their reset
       values. ``PORT_ENABLE`` becomes 0, so every port stops after the filter pass in
       flight. ``BIST_STATUS`` and ``BIST_FAIL`` belong to the BIST controller, so the core
       reset clears them and the AXI reset keeps them.
     - No ``awready``, ``wready``, ``arready``, ``bvalid`` or ``rvalid`` while the AXI
       domain is in reset. A transfer in flight is abandoned without a response.
   * - ``streamN_rst_n``
     - Port N's phase accumulator, stream-clock counter, time stamp and toggle. In the
       core domain, port N's CTS fill count, remainder and CTS value are cleared, and the
       instant edge detector raises no event.
     - Port N makes no new frames from the first core edge at which the synchronized
       reset is seen until the first real sample instant after the release. A frame
       already waiting in port N's output register stays there until accepted.

While either the stream reset or the core reset of a port is asserted, and for at least 3
and at most 6 core cycles after both have ended, the core-side edge detector loads its reference from the
synchronized toggle and raises no event. A reset of one side alone therefore never makes a
false sample instant.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - as above
     - ``test_mode`` = 0, ``scan_en`` = 0. BIST may be started over AXI in this mode, so
       every BIST path is timed here too.
   * - bist
     - as func
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST enable = 1 (the partition's ``mbist_en``
       port, and the controller's enable register at the top)
   * - shift
     - ``core_clk`` at 40 ns (25 MHz). ``test_mode`` switches the AXI and stream domains
       onto ``core_clk`` through ``asrc_clock_mux``.
     - ``test_mode`` = 1, ``scan_en`` = 1

The memories' ``A_CLK`` and ``A_BIST_CLK`` take the same core clock, because the macro's
Liberty times ``A_DOUT`` from ``A_CLK`` even for BIST reads.

Time base and broadcast
-----------------------

The time base ``T`` is a 32-bit counter at the top. It is 0 while the core domain is in
reset and increments by one on every core cycle after that. It reaches every partition
through two register stages, the same as the broadcast, so ``tb_count`` in each partition
equals ``T`` two cycles earlier and the latency is equal for all four.

An upstream frame is accepted on a core edge at which ``up_valid`` and ``up_ready`` are both
high. It is captured at the top and broadcast to the four partitions through one register
stage above each partition and the partition's input register. The broadcast carries the
232 bits of the frame: ``bc_sample``, ``bc_mask`` and ``bc_timestamp``.

The broadcast is credit based. The top holds four credits for each partition, spends one
per frame and gets it back on that partition's ``bc_done`` pulse, which the history writer
raises once for each frame that it has written into both history memories. ``up_ready`` is
a register. It is high in a cycle if and only if, at the previous edge, every partition had
at least one credit left after the frames already broadcast, the core domain was out of
reset, and no BIST run was pending or running. An upstream burst is therefore held off and never
overruns a history writer.

History writer
--------------

The partition stamps each broadcast frame on arrival with the ``tb_count`` of the cycle in
which the frame is in its broadcast input register. The frame passes the top's capture
register, the facing register and the partition's input register, and the time base passes
the facing register and the input register, so this arrival stamp ``a`` equals ``T`` in the
cycle after the upstream handshake, in which the frame is in the capture register. The writer buffers up to four frames with their mask, source time stamp ``S``
and arrival stamp ``a``.

A channel whose mask bit is 0 is stored as zero. Each frame is four 48-bit words, two in each
history memory. With a 7-bit write index ``i``:

.. list-table::
   :header-rows: 1

   * - Memory
     - Address
     - Bits 23..0
     - Bits 47..24
   * - ``u_hist0``
     - ``{i, 0}``
     - channel 0
     - channel 1
   * - ``u_hist0``
     - ``{i, 1}``
     - channel 2
     - channel 3
   * - ``u_hist1``
     - ``{i, 0}``
     - channel 4
     - channel 5
   * - ``u_hist1``
     - ``{i, 1}``
     - channel 6
     - channel 7

The writer writes a memory only in cycles when the interpolator is not reading it, so
writes never stall a filter pass. A frame is written when its four words are stored. It then
becomes the newest frame ``w`` (its index), the write index advances, the frame's mask
becomes the newest mask, the ratio tracker takes its ``S`` and ``a``, and ``bc_done`` pulses
for one cycle. Frames are written in arrival order.

The valid count ``vc`` (0 to 255, saturating) counts frames written since it was last
cleared. It is cleared by the core reset, by a BIST run and by a source underrun (see the
ratio tracker). The write index is cleared by the core reset and by a BIST run, not by an
underrun.

Ratio tracker
-------------

Source timing
~~~~~~~~~~~~~

``up_timestamp`` is the depacketizer's presentation time of the frame in ticks of the same
115.2 MHz audio PLL as the core clock. Its offset from the local time base is constant apart
from delivery jitter, which only ever delays a frame. The tracker keeps the smallest offset
seen as the estimate ``E``. For each frame as it is written, with ``O = a - S``:

* if ``vc`` was 0 before this frame, ``E = O``;
* else if ``O - E`` (signed) is negative, ``E = O``;
* else if ``O - E`` (signed) is 65,536 or more, ``E = O`` (the source has restarted its time
  stamps);
* else ``E`` is unchanged.

After that update the newest frame's corrected time is ``R = S + E``.

The source period is measured over 16 frames: ``P16 = S(w) - S(w-16)``, the difference of
the source time stamps of the newest frame and the frame written 16 frames before it. It is
defined once ``vc`` is at least 17.

Position of a port sample instant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port sample instant carries a core time stamp ``t`` (see the N/CTS generator). The
converter plays the source with a fixed delay ``L``, the port's ``LATENCY`` register in core
cycles. The target time is ``tau = t - L``, and ``D = R - tau`` (signed) is how far the
newest frame lies after it.

The tracker takes ``w``, ``vc``, ``R`` and ``P16`` as they stand when the instant is seen,
and decides in this order:

1. If ``vc`` is less than 17, the window is not valid.
2. If ``D`` is negative, the source has underrun (it has paused or stopped). The window is
   not valid and ``vc`` is cleared at the core edge after the one that takes the instant's
   operands. Frames written at either edge are not counted.
3. If ``16 D`` is at least ``60 P16``, the source is too far ahead of the port. The window is
   not valid.
4. Otherwise ``B = floor(D * 2^17 / P16)``, which is less than 60 x 2^13. With ``r = B mod
   2^13`` and ``k = B >> 13``:

   * if ``r`` is 0, the base frame is ``n = w - k`` and ``x = 0``;
   * else ``n = w - k - 1`` and ``x = 2^13 - r``.

   The phase is ``p = x >> 8`` (5 bits) and the fraction is ``f = x mod 256`` (8 bits).
   The window is valid if ``vc`` is at least ``(w - n) + 64``.

Frame indices are taken modulo 128 when they address the history. When the source time
stamps advance by exactly the same whole number of ticks on every frame, the result does not
depend on which frame is the newest when the instant is seen, as long as the window is
valid.

The limit of 60 periods keeps the window clear of the writer: during one filter pass at most
four more frames can be written, so the oldest frame of the window, ``n - 63``, is never
overwritten while it is read.

Polyphase interpolator
----------------------

The prototype filter has 2,048 coefficients ``h[j]``, ``j = 32 t + p`` for tap ``t`` (0 to
63) and phase ``p`` (0 to 31). ``h[2048]`` is taken as 0. The coefficient memories hold them as
follows, for word ``m`` from 0 to 31:

.. list-table::
   :header-rows: 1

   * - Memory
     - Address
     - Bits 15..0
     - Bits 31..16
   * - ``u_coef_even``
     - ``(p / 2) * 32 + m``, ``p`` even
     - ``h[32 (2m) + p]``
     - ``h[32 (2m+1) + p]``
   * - ``u_coef_odd``
     - ``((p - 1) / 2) * 32 + m``, ``p`` odd
     - ``h[32 (2m) + p]``
     - ``h[32 (2m+1) + p]``

Coefficient word ``c`` of the AXI window (0 to 1,023) is phase ``c >> 5``, word ``c mod 32``.

For a valid window with base frame ``n``, phase ``p`` and fraction ``f``, each tap's
coefficient is interpolated between adjacent phases:

* ``lo = h[32 t + p]`` and ``hi = h[32 t + p + 1]`` (for ``p`` = 31 this is phase 0 of tap
  ``t + 1``, and 0 for ``t`` = 63);
* ``c(t) = 4 lo + ((hi - lo) * f) >>> 6``, an 18-bit value.

Each output channel ``ch`` (0 to 7) is

* ``acc = sum over t = 0..63 of x(ch, n - t) * c(t)``, exactly, in 48 bits;
* ``y(ch) = sat24((acc + 2^16) >>> 17)``,

where ``x(ch, j)`` is the stored sample of channel ``ch`` of frame ``j``. For an invalid
window every ``y(ch)`` is 0.

One output frame is 8 channels x 64 taps = 512 multiply-accumulates, which take 512/LANES
cycles. Each lane works on one channel. With two lanes a history word feeds both lanes, and
both use the same coefficient. The pass reads ``u_hist0`` for channels 0 to 3 first and
``u_hist1`` for channels 4 to 7 after that, which leaves each history memory free for writes
during half of the pass.

Pipeline, one stage per line:

1. Coefficient and history addresses are registered at the macros.
2. SRAM read. The 512x32 coefficient read takes 6.4 to 6.6 ns at the slow corner, so its
   output goes straight into a capture register placed at the macro pins.
3. Coefficient interpolation, first half: ``hi - lo`` and the Booth selection of ``f``.
4. Coefficient interpolation, second half: the partial-product tree and the final add.
5. Sample times coefficient, 24 x 18 bits, partial products.
6. Sample times coefficient, final add.
7. Accumulate, 48 bits. This loop closes in one cycle.
8. Round and saturate, and hand the channel result to the mixer.

Gain mixer
----------

For output channel ``j`` (0 to 7) with select ``s(j)`` and gain ``g(j)`` from the port's
``CHANNEL`` registers:

* if ``s(j)`` is 0 to 7, ``z(j) = sat24((y(s(j)) * g(j) + 2^13) >>> 14)`` and the output mask
  bit ``j`` is bit ``s(j)`` of the newest mask, taken when the filter pass starts, or 0 for
  an invalid window;
* if ``s(j)`` is 8 to 15, the channel is muted: ``z(j) = 0`` and mask bit ``j`` is 0.

The mixer has no multipliers of its own. After the filter pass it issues ``LANES`` output
channels a cycle to the MAC lanes, each with its selected sample and its gain, and the lanes
return the rounded and saturated products. A muted channel is issued with a gain of 0. Each
output channel takes its select and gain when the mixer issues it, after the filter pass.

N/CTS generator and the stream domain
-------------------------------------

Sample instants
~~~~~~~~~~~~~~~

The stream domain runs a 32-bit phase accumulator that adds the port's ``RATE_INC`` on
every ``stream_clk`` cycle. Each carry out of bit 31 is one port sample instant, so the
port's sample rate is ``f_stream * RATE_INC / 2^32``. A 32-bit counter ``s`` counts
``stream_clk`` cycles from the stream reset. On the edge that makes an instant, the stamp
register takes the value of ``s`` in that cycle and the toggle changes.

The toggle passes a two-flop synchronizer into the core domain, and an edge detector then
raises the instant. The core time stamp ``t`` of the instant is ``T`` in the cycle that
begins at the first core edge after the stream-clock edge that makes the instant, or one
cycle later when the synchronizer resolves late. An instant is used only while the port is
enabled.

Request and output
~~~~~~~~~~~~~~~~~~

Each used instant starts one filter pass. An instant raised before the edge at which the
previous pass ends, with its frame loaded or dropped, is dropped, and the port's sticky
missed flag is set. One raised at or after that edge starts a pass. The finished frame goes
into the output register. If the output register still holds an unaccepted frame, the new
frame is dropped, the old one is held unchanged, and the port's sticky overrun flag is set.
A frame completed at the edge at which the sink takes the waiting one is loaded.

The request-to-output latency is counted in core cycles from the first core edge after the
stream-clock edge that makes the instant to the first edge at which ``portN_valid`` is high
with that instant's frame. For a valid window it is 29 + 520/LANES cycles, and one more
when the synchronizer resolves late. That is 549, 289 and 159 cycles with 1, 2 and 4 lanes,
against the 300 allowed with two. The parts are 3 cycles of synchronizer and edge detector,
11 for the position, 1 to start the pass, 512/LANES of filter, 8 of pipeline drain,
8/LANES + 4 for the mixer, 1 of output register and 1 to the sink's first edge. An invalid
window skips the filter.

CTS
~~~

The time-stamp memory keeps the last 256 stream-clock stamps in a ring. The stamp of every
instant of an enabled port is stored, a missed one too. The fill count ``fc`` (0 to 256)
counts stamps stored since it was last cleared. It is cleared by the core reset, by the
port's stream reset, by enabling the port (``PORT_ENABLE`` bit going from 0 to 1) and by a
BIST run. The remainder ``rem`` and the value ``CTS`` are cleared with it.

For each used instant with stamp ``s(k)``:

* if ``fc`` is 256, ``d = s(k) - s(k-256)`` (32 bits, modulo 2^32), ``q = d * N + rem``,
  ``CTS = min(q >> 12, 2^20 - 1)`` and ``rem = q mod 4096``;
* ``s(k)`` is stored and ``fc`` increments up to 256.

``sts_cts`` takes an instant's CTS 12 core edges after the edge that begins ``t``'s cycle,
and the ``CTS`` register one edge later.

Carrying the remainder keeps rounding from building up in the mean CTS. For a 148.5 MHz TMDS
clock at 48 kHz with N = 6,144 and the nearest ``RATE_INC`` (11,106,178), ``d`` is 99,000
and CTS is 148,500 on all but about one frame in 1,900, on which ``d`` is 99,001 and CTS is
148,501 or 148,502. For 148.5 MHz at 44.1 kHz with N = 6,272 the values vary by a few counts
around 165,000, and their mean over M frames approaches 2^28 N / ``RATE_INC`` (165,000.0015
for the nearest ``RATE_INC``, 10,203,801) to within about 10 counts divided by M.

Each output frame carries the ``N`` (the port's ``N_VALUE``) that was used when its own
instant was processed, and the CTS after that instant. ``portN_update`` is high on a frame
if a CTS was computed for its instant (``fc`` was 256 before the stamp was stored) and its
(N, CTS) pair differs from the pair of the last frame that the sink accepted since the fill
count was last cleared, or if the sink has accepted no frame since then. The pair is
compared when the frame enters the output register, against the last frame accepted up to
that edge. The update is therefore kept until a frame that carries it is accepted, even when
frames are dropped. While ``fc`` is below 256, CTS is 0 and ``portN_update`` is low.

Memory BIST
-----------

One controller at the top runs March C- on all 20 macros in parallel over a 512-word
address space, with solid data backgrounds:

``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``

The 256-word macros are not enabled for addresses 256 to 511. The controller drives an
enable, an address, read and write strobes, the background bit and a compare strobe. Each
partition's collar registers that bus, drives the BIST port of its five macros, expands the
background to the word width, and compares read data in the capture register at the macro
pins, two cycles after the read. It keeps one sticky fail flag per macro.

A run takes exactly 5,161 core cycles, against the 12,000 allowed, counted from the core edge
that accepts the start to the first edge at which ``bist_done`` is high. It is made of 16
cycles of settling, 4 to hand the macros to their BIST port, 5,120 of march (10 operations on
each of 512 addresses), 16 to drain the compare pipeline, 4 to hand the macros back and the
cycle that sets ``bist_done``. Frames accepted before the start and coefficient readbacks
accepted at least 4 core cycles before the start complete within the settling cycles, so the
length does not depend on them. A pin start is accepted at the first core edge that samples
``bist_start`` high after it was low. An AXI start is accepted 3 core cycles after the edge
of the write handshake on ``BIST_CTRL`` (``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wvalid`` and ``s_axi_wready`` high), so ``bist_done`` is first high 5,164 cycles
after that edge.

Start and interlock:

* A start comes from a rising edge of the ``bist_start`` pin or a write of 1 to
  ``BIST_CTRL`` bit 0. It is accepted only while every port is idle: its ``PORT_ENABLE``
  bit is 0 and its partition reports ``sts_idle``. An AXI start that is not accepted gets
  SLVERR. A pin start that is not accepted sets the refused flag in ``BIST_STATUS``.
* An accepted start clears the fail flags and makes the run pending. While it is pending or
  running, ``up_ready`` is low, writes that would set a ``PORT_ENABLE`` bit and coefficient
  loads and readbacks get SLVERR. The march begins once every credit has returned.
* The collar holds ``A_MEN`` and ``A_BIST_MEN`` low for at least one cycle before and after
  every change of ``A_BIST_EN``.
* A run leaves the march pattern in every memory. Each port therefore clears its history
  write index, valid count and CTS fill count, and the coefficients must be loaded again.

At the end ``bist_done`` is high until the next accepted start, ``bist_fail`` is the OR of
the 20 flags, and ``BIST_FAIL`` holds flag ``5 N + i`` for port ``N`` and macro ``i`` (0
``u_hist0``, 1 ``u_hist1``, 2 ``u_coef_even``, 3 ``u_coef_odd``, 4 ``u_stamp``).

Clock gating
------------

Samples arrive once in 600 core cycles, so most registers hold their value for hundreds of
cycles. At both levels we put each group of 10 or more flip-flops that holds its value in
some cycles behind an ``asrc_clock_gate``, named ``u_<group>_gate``. A gate serves the
registers of one clock, and its test enable is ``scan_en``, so shift clocks every register.
Its enable is the group's load condition, so the group is written without a hold mux (all
but the ratio tracker's ``estimate``). Gated registers keep their asynchronous reset and
their place in the scan chains.

The enable drives the gate's ``GATE`` pin, which sees the clock 0.4 to 0.5 ns ahead of the
flip-flops. Each enable is therefore a register, a pin, or a short function or compare of
them, and a register whose enable comes from a path within 0.5 ns of its level's worst setup
path stays on the free clock. A gate costs about as much as one or two free flip-flops, so
smaller groups stay on the free clock too.

Every gate but the slices' status gates is also open while its domain's reset is asserted.
The simulator applies an asynchronous reset only on an edge of the reset or of the clock. A
reset that is low from time zero has no falling edge, so it reaches a register only on a
clock edge, and behind a closed gate the register would keep its power-up value (``N_VALUE``
would read 0 instead of 6144). In the chip the registers reset asynchronously, so the term
changes nothing there. The partition's gates take their domain's synchronized reset for
this, and so do the top's AXI-side gates. The top's core-side gates take a register that is
0 in the reset and for the first edge after it (``live``), or for the first two (``settle``
in the register file), because the core reset reaches the slices late, up to 6.9 ns after
its edge at placement. The slices' status gates need no reset term, since they load on any
difference between a copy and the partition's value.

Partition
~~~~~~~~~

Some registers of release 1.4 loaded in every cycle but were read only in a few (the frame
registers, the written frame's stamps and the interpolator's stages). Their gate opens only
in the cycles whose value is read, so they hold other values in cycles in which nothing
reads them. The partition's outputs are unchanged, cycle for cycle.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
     - Flip-flops
     - Reason
   * - ``u_frame_gate``
     - ``bc_valid``
     - ``frame_sample``, ``frame_mask``, ``frame_timestamp``
     - 232
     - The history writer reads the frame only with ``frame_valid``.
   * - ``g_channel[0..7].u_channel_gate``
     - ``cfg_select`` or ``cfg_gain`` of the channel differs from the register
     - ``select`` and ``gain`` of one channel
     - 8 x 20
     - Configuration changes only on a register write.
   * - ``u_n_gate``, ``u_latency_gate``
     - the pins differ from the register
     - ``n_value``, ``latency``
     - 20, 24
     - As above.
   * - ``u_coef_word_gate``
     - ``coef_write`` or ``coef_read``
     - ``coef_word``, ``coef_value``
     - 42
     - Both are used only with ``coef_load`` or ``coef_fetch``.
   * - ``u_readback_gate``
     - ``fetch_delay[1]``
     - ``coef_rdata``
     - 32
     - Loads once for each readback.
   * - ``u_out_gate``
     - ``out_load``
     - output register
     - 241
     - Kept from release 1.4.
   * - ``g_capture_gate[0..4].u_gate``
     - ``capture_load``
     - the five capture registers
     - 192
     - Kept from release 1.4. Each loads in the cycle after a read of its macro.
   * - ``u_bist.u_collar_gate``
     - ``mbist_en``, ``run``, ``bist_en`` or ``changed``
     - every register of the collar
     - 30
     - Open from the cycle that ``mbist_en`` is seen until the change guard has fallen. The
       controller holds the rest of the BIST bus low while ``mbist_en`` is low.
   * - ``u_history.g_slot[0..3].u_gate``
     - ``frame_valid`` for the slot
     - frame slot
     - 4 x 264
     - Kept from release 1.4.
   * - ``u_history.g_memory[0..1].u_request_gate``
     - ``request_load``
     - ``queue_pointer``, ``queue_word``, ``request_address``, ``request_data``,
       ``request_last``
     - 2 x 61
     - Two loads a frame for each memory.
   * - ``u_history.u_retire_gate``
     - ``retire``
     - ``retire_pointer``, ``written_timestamp``, ``written_arrival``, ``newest_mask``
     - 75
     - The stamps loaded in every cycle before, and are read only while ``written`` is
       high.
   * - ``u_ratio.u_ring_gate``
     - ``written``
     - ``period_ring``, ``estimate``, ``corrected``, ``period``
     - 608
     - The ring's gate is kept from release 1.4. ``estimate`` keeps its hold on ``take_offset``, a 32-bit
       compare too long for an enable.
   * - ``u_ratio.u_operand_gate``
     - ``instant``
     - ``divisor``, ``pass_count``, ``pass_frames``
     - 49
     - Once a pass.
   * - ``u_ratio.u_remainder_gate``
     - ``instant`` or a divide step
     - ``remainder``
     - 34
     - 11 cycles a pass.
   * - ``u_ratio.u_quotient_gate``
     - a divide step without ``instant``
     - ``quotient``
     - 20
     - 10 cycles a pass.
   * - ``u_ratio.u_window_gate``
     - step 11
     - ``window_valid``, ``base_index``, ``phase``, ``frac``, ``pass_mask``
     - 29
     - Once a pass.
   * - ``u_ncts.u_stream_stamp_gate``
     - ``phase_sum[32]``
     - ``stream_stamp``, ``stream_toggle``
     - 33
     - Stream domain, after the clock mux. The carry is a 32-bit add, short against the
       stream period.
   * - ``u_ncts.u_stamp_data_gate``
     - ``instant``
     - ``stamp_data``
     - 32
     - The qualified crossing's enable, now on the gate.
   * - ``u_ncts.u_fill_gate``
     - ``fill_clear`` or ``stamp_write``
     - ``stamp_address``, ``fill``
     - 17
     - ``fill`` saturates at 256 by adding 0 there.
   * - ``u_ncts.u_work_gate``
     - ``instant`` or steps 4 to 8
     - ``n_work``
     - 20
     - 6 cycles an instant.
   * - ``u_ncts.u_difference_gate``
     - step 3
     - ``difference``
     - 32
     - Once an instant.
   * - ``u_ncts.u_high_gate``, ``u_ncts.u_low_gate``
     - steps 3 to 8, steps 4 to 8
     - ``product_high``, ``product_low``
     - 33, 20
     - 6 and 5 cycles an instant.
   * - ``u_ncts.u_cts_gate``
     - ``fill_clear``, or step 9 with ``full_work``
     - ``remainder``, ``cts``
     - 32
     - Once an instant.
   * - ``u_ncts.u_frame_cts_gate``
     - ``fill_clear``, or step 9 with ``accept_work``
     - ``frame_cts``, ``frame_full``
     - 21
     - Once an instant.
   * - ``u_ncts.u_frame_n_gate``
     - step 9 with ``accept_work`` and no ``fill_clear``
     - ``frame_n``
     - 20
     - A fill clear leaves ``frame_n``.
   * - ``u_interp.u_pass_gate``
     - ``start``
     - ``pass_base``, ``pass_phase``, ``pass_frac``
     - 20
     - Once a pass.
   * - ``u_interp.u_step_gate``
     - ``stepping``
     - ``step``, ``coef_even_addr``, ``coef_odd_addr``
     - 26
     - 256 cycles a pass.
   * - ``u_interp.u_read_gate``
     - ``capture_valid``
     - ``hist_addr``, ``lo_upper_half``, ``hi_upper_half``, ``hi_is_zero``
     - 11
     - 256 cycles a pass.
   * - ``u_interp.u_booth_gate``
     - ``active_pipe[0]``
     - ``lo_held``, ``partial``
     - 102
     - 256 cycles a pass.
   * - ``u_interp.u_coefficient_gate``
     - ``active_pipe[1]`` or ``mix_issue``
     - ``coefficient``
     - 36
     - Filter taps and gain products.
   * - ``u_interp.u_mix_gate``
     - ``mix_issue``
     - ``mix_operand``
     - 48
     - 4 cycles a pass.
   * - ``u_interp.g_lane[0..1].u_lane.u_partial_gate``, ``u_product_gate``, ``u_sum_gate``
     - ``lane_valid[0]``, ``lane_valid[1]``, ``lane_valid[2]``
     - ``upper_product`` and ``lower_product``, ``product``, ``sum``
     - 2 x (66 + 42 + 48)
     - 260 cycles a pass (below).
   * - ``u_interp.g_result[0..3].u_result_gate``
     - ``window_skipped``, or ``finish_pipe[5]`` for the group
     - ``result`` of two channels
     - 4 x 48
     - Once a pass.
   * - ``u_mixer.g_round[0..3].u_round_gate``
     - ``product_valid`` for the round
     - ``result`` of two channels
     - 4 x 48
     - Once a pass.

The 11 gates of release 1.4 hold 2,097 flip-flops with the ratio tracker's source timing,
and the 51 new gates hold 2,068 more, so 4,165 of the partition's 4,480 flip-flops are
gated. The free clocks keep 215 flip-flops of the core domain and 100 of the stream domain.
Counts are those of the synthesized netlist with two lanes.

Each lane stage has its own valid bit, for filter taps and gain products alike.
``lane_valid[k]`` is ``active_pipe[k + 2] || mix_pipe[k]``, an OR of two bits of the
free-running tap and gain pipes. A gate that followed ``stepping`` would close before the
last 8 taps of channels 6 and 7 reach the lanes, and one that followed the interpolator's
busy state would miss the gain products, which follow the filter pass.

Partition registers on the free clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Reason
   * - ``time_count``
     - 32
     - Loads every cycle and is the ratio tracker's instant time.
   * - ``rate_inc``
     - 32
     - It has no reset, because the stream domain reads it through a core reset. A gate on
       its compare with the pins would start unknown in a four-state simulation and never
       open.
   * - reset synchronizers ``u_core_reset``, ``u_stream_reset``, and the ``asrc_sync``
       stages in ``u_ncts``
     - 12
     - Must see every clock edge.
   * - ``u_ncts.phase_accumulator``, ``stream_count``
     - 64
     - Load in every stream cycle.
   * - ``u_ncts.stream_rate_inc``
     - 32
     - Its only enable would compare it with the core domain's ``rate_inc``, which would
       put a crossing on a gate's enable.
   * - ``u_interp.macro_step``, ``capture_step``, ``group_pipe``
     - 28
     - Small per stage, and zero between passes.
   * - valid and tag pipes of the interpolator and mixer (``macro_valid``,
       ``capture_valid``, ``first_pipe``, ``active_pipe``, ``finish_pipe``, ``mix_pipe``,
       ``result_valid``, ``done``)
     - 24
     - They open the gates, so they must run free.
   * - ``u_mixer.mask``
     - 8
     - Fewer than 10.
   * - ``u_ratio.valid_count``, ``frame_count``, ``step``, ``in_range``, ``start``
     - 21
     - Fewer than 10 each.
   * - ``u_history.fill_pointer``, ``write_index``, ``request_valid``, ``done_count``,
       ``written``
     - 19
     - Fewer than 10 each.
   * - ``u_ncts`` control (``toggle_last``, ``toggle_edge``, ``settle``, ``enable_last``,
       ``stamp_read``, ``stamp_write``, ``step``, ``full_work``, ``accept_work``)
     - 13
     - Fewer than 10 each.
   * - other control bits of the partition and the interpolator (``frame_valid``,
       ``enable``, ``coef_load``, ``coef_fetch``, ``fetch_delay``, ``fetch_odd``,
       ``coef_rvalid``, ``capture_load``, pass and output control, ``stepping``,
       ``coef_read``, ``hist0_read``, ``hist1_read``, ``issuing``, ``issue_round``,
       ``product_round``)
     - 30
     - Single bits, or fewer than 10.

Top
~~~

The top's own logic (``asrc_regs`` with its slices, ``asrc_capture`` and ``asrc_mbist``)
holds 3,942 flip-flops in synthesis. We clock 3,591 of them through 69 gates and leave 351
on the free core or AXI clock. The port registers keep their byte strobes in the data.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Registers
     - Flip-flops
   * - ``u_regs.g_port[N].u_slice.u_config_gate``
     - core
     - ``config_load``: ``commit_seen``, or ``settle`` not yet full
     - ``cfg_enable``, ``cfg_rate_inc``, ``cfg_n``, ``cfg_latency``, ``cfg_select``,
       ``cfg_gain``
     - 237 each, 948
   * - ``u_regs.g_port[N].u_slice.u_coef_bus_gate``
     - core
     - ``coef_bus_load``: ``accept_seen``, or ``settle`` not yet full
     - ``coef_addr``, ``coef_wdata``
     - 42 each, 168
   * - ``u_regs.g_port[N].u_slice.u_status_gate``
     - core
     - ``status_load``: ``sts_cts`` differs from ``cts_seen`` or ``coef_rdata`` from
       ``rdata_seen``
     - ``cts_seen``, ``rdata_seen``
     - 52 each, 208
   * - ``u_regs.g_port[N].u_slice.u_rate_gate``, ``u_n_gate``, ``u_latency_gate``
     - AXI
     - ``rate_load``, ``n_load``, ``latency_load``: a write commit that selects the
       register
     - ``rate_inc``, ``n_value``, ``latency``
     - 76 each, 304
   * - ``u_regs.g_port[N].u_slice.g_channel[j].u_channel_gate``
     - AXI
     - ``channel_load[j]``: a write commit that selects ``CHANNEL`` j
     - ``channel[j]``
     - 20 each, 640
   * - ``u_regs.u_address_gate``
     - AXI
     - ``address_load``: a write or a read accepted
     - ``address``
     - 14
   * - ``u_regs.u_write_gate``
     - AXI
     - ``write_load``: a write accepted
     - ``write_data``, ``write_strobe``
     - 36
   * - ``u_regs.u_rdata_gate``
     - AXI
     - ``rdata_load``: ``READ_EXECUTE`` outside the coefficient window, or ``READ_WAIT``
       with a new response
     - ``s_axi_rdata``
     - 32
   * - ``u_capture.u_capture_gate``
     - core
     - ``capture_load``: a frame taken (``up_valid`` and ``up_ready``)
     - ``capture_sample``, ``capture_mask``, ``capture_timestamp``
     - 232
   * - ``u_capture.g_port[N].u_facing_gate``
     - core
     - ``facing_load``: ``capture_valid``
     - ``bc_sample``, ``bc_mask``, ``bc_timestamp`` of partition N
     - 232 each, 928
   * - ``u_mbist.u_march_gate``
     - core
     - ``march_load``: ``MARCH``, or the last ``ENABLE`` cycle
     - ``element``, ``second``, ``address``
     - 13
   * - ``u_mbist.g_port[N].u_bus_gate``
     - core
     - ``bus_load``: ``busy``
     - ``mbist_en`` to ``mbist_clear`` of partition N
     - 17 each, 68

The groups are gated for these reasons:

* The configuration copies change only with a register write or a reset, which is rare
  against 600 cycles a frame. They carry 4.66 mW of release 1.4's 22.4 mW.
* The port registers and the slave's address, data and read data change only on a
  transfer. The port registers' gates take the write commit without its ``PORT_ENABLE``
  and BIST terms, which no port address meets, so their enables are timed in the AXI domain
  alone.
* The coefficient address and data copies follow the slave's registers, which change only
  when a transfer is accepted.
* ``sts_cts`` changes at most once a frame and ``coef_rdata`` once a readback. The copies
  load only on a difference, which leaves them as they would be if they loaded on every
  edge.
* The capture register and the facing registers load once a frame. ``up_valid`` reaches
  only the capture gate's enable pin, with 2.77 ns of slack at sign-off's slow corner in
  run R10. Each partition has a facing gate of its own, so that the gate stands by its
  registers.
* The BIST registers hold in functional operation. In an idle controller the march
  position and every strobe term stand still, so the facing registers need not load.

Configuration copies
^^^^^^^^^^^^^^^^^^^^

The core-side copies in each slice load from the slice's AXI registers and from
``PORT_ENABLE`` through ``u_config_gate``. ``commit_seen`` is a core register of the
register file that takes the write commit on every core edge. The commit is high for the
whole AXI execute cycle, which spans two core cycles, so ``commit_seen`` is high from the
core edge in the middle of that cycle to the core edge after the commit. The gate therefore
passes two core edges for each write. At the commit edge the AXI register takes the written
value, and the copy reloads the value that it holds. At the next core edge, the first after
its AXI register changed, the copy takes the written value, as in release 1.4. ``settle`` is a two-stage register in the core clock, cleared while either reset
is asserted, which keeps the gate open during the reset and for the first two core edges
after both resets have ended. ``accept_seen`` takes the slave's accepted transfer in the same
way, and with ``settle`` it opens ``u_coef_bus_gate``.

* An AXI reset alone returns every AXI register to its reset value and clears ``settle``
  at once. The copies then load on every core edge of the reset, and the first of them takes
  ``PORT_ENABLE`` = 0, so each ``cfg_enable`` falls one core cycle after the AXI registers
  clear and every port stops after its filter pass in flight, without a write.
* A core reset alone clears the copies but ``cfg_rate_inc``, which has no reset and loads
  throughout. The first core edge after the reset takes the held ``PORT_ENABLE``,
  ``N_VALUE``, ``LATENCY``, ``CHANNEL`` and ``RATE_INC`` values back, without a write.
* In both cases a port sees every value in the same cycle as in release 1.4.

Top registers on the free clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Reason
   * - ``u_timebase.count``, ``tb_count``
     - 160
     - load on every cycle
   * - ``u_regs.response_data``, ``response_toggle``, ``response_error``,
       ``readback_wait``
     - 35
     - The response register. Its enable (a new command, or the readback valid chained
       across the strip) was the top's worst setup path at release 1.4's sign-off
       (+0.106 ns), and a gate sees its clock 0.4 to 0.5 ns early.
   * - ``u_mbist.fail_seen``
     - 20
     - follows the partitions' flags, which change without a controller signal, and a
       compare for 5 flip-flops a partition costs about what it saves
   * - ``u_capture.credit``
     - 12
     - 3 a partition, and they change with every frame taken and written
   * - ``u_mbist.start_seen``, ``refused``
     - 2
     - The start detector and the refused flag see the pin in every state.
   * - ``u_mbist.done``, ``fail``, ``flags``
     - 22
     - They load on an accepted start, which comes from the ``bist_start`` pin. On a gate's
       enable that path was the top's worst setup path at sign-off (+0.56 ns).
   * - ``u_mbist.state``, ``timer``
     - 8
     - the timer counts in nearly every busy state, and the group is small
   * - ``u_regs.port_enable``, ``coef_ctrl``
     - 10
     - groups of 4 and 6 flip-flops at the AXI clock, against a gate that costs about
       what 1 to 2 free flip-flops cost
   * - AXI slave control: ``state``, ``write_ready``, ``read_ready``, ``command``,
       ``command_toggle``, ``response_seen``, ``s_axi_bvalid``, ``s_axi_bresp``,
       ``s_axi_rvalid``, ``s_axi_rresp``
     - 16
     - 1 to 4 flip-flops a group, changing in most cycles of a transfer
   * - Core-side strobes, flags and pipeline bits of ``u_regs``, the slices,
       ``u_capture`` and ``u_mbist``, with ``commit_seen``, ``accept_seen``, ``settle``
       and ``live``
     - 58
     - 1 to 4 flip-flops a group, most of them loading on every cycle
   * - ``u_core_reset_sync``, ``u_axi_reset_sync``
     - 8
     - synchronizer and exit stages

The 56 spare flip-flops of the layout stay on the free clock (section Spare cells).

The layout keeps release 1.4's outline, so the north strip keeps its 219.24 um and is now
39% full, because the enable muxes of the gated groups go (section Levels and units).

Scan
----

Scan uses muxed scan flops (``sg13g2_sdfrbp_1``) and clock gates with a test enable
(``sg13g2_slgcp_1``). There are 16 chains, shifted at 25 MHz. Chains 0 to 3 are the top's
own, and chains ``4 + 3N`` to ``6 + 3N`` are partition N's ``scan_in[2:0]`` to
``scan_out[2:0]``, wired straight to the top's scan pins. Each chain is within 10% of its
level's mean length. No chain ends on the first stage of a synchronizer, and every chain ends
on a flip-flop of the core clock, because the functional modes time ``scan_out`` against
``core_clk``.

Scan leaves the stages of every reset synchronizer at whatever the chains shifted in, and
test mode passes the reset pins around them. Each synchronizer therefore has two exit
flip-flops in its domain's clock, cleared while ``test_mode`` is 1, which are a two-stage
synchronizer of the fall of ``test_mode``. The second one is ANDed with the synchronizer's
second stage ahead of the test-mode mux, so the domain stays in reset until two of its
clock edges have seen ``test_mode`` low, whatever the stages hold and whatever the reset pin
does. ``test_mode`` falls at no fixed time in any domain and reaches the synchronizers at
different times, so the exit is a bound and not a cycle:

* after ``test_mode`` falls, each domain's reset stays asserted for at least 2 and at most 3
  rising edges of the domain's clock as its registers see it. A fall while a stream or the
  AXI clock is high makes a short extra edge at the output of the plain clock mux, which
  counts as one of them.
* with the domain's reset pin high, the domain leaves reset at the end of that bound, as after
  power-up, whether the stages held 1 or 0. With the pin low, it stays in reset until the
  synchronizer releases it after the pin rises.

The exit flip-flops are plain flip-flops in no scan chain, 4 in the partition and 4 at the
top. They are cleared while ``test_mode`` is 1, so as scan flops they would cut their chain
in shift. Release 1.4 made the exit in metal with spare cells, and release 1.5 has it in the
RTL (``asrc_reset_sync``). Release 1.3 has no exit flip-flops. With it, every reset pin must
be held low for at least 2 core cycles with ``scan_en`` = 0 while ``test_mode`` is still 1,
or a release with stale stages can let a domain out of reset for a cycle.

Spare cells
-----------

Both levels carry spare cells, so that a late fix changes metal and vias only. The spares
are sized from gate-level sketches of the fixes that they must serve:

.. list-table::
   :header-rows: 1

   * - Fix
     - Sketch
     - Cells for one place
     - Places
   * - Test-mode exit in a reset synchronizer
     - Two flip-flops in the domain's clock, cleared while ``test_mode`` is 1 and released
       one after the other once it falls, and an AND of their output with the
       synchronizer's second stage ahead of the test-mode mux. The domain's reset then
       stays asserted for 2 to 3 of its clock edges after ``test_mode`` falls, whatever
       scan left in the stages (section Scan). Release 1.4 made it with these cells.
     - 2 ``sg13g2_dfrbp_1``, 2 ``sg13g2_inv_1`` (clear and AND), 1 ``sg13g2_nand2_1``
     - ``asrc_port``: core and stream; ``asrc_top``: core and AXI
   * - A register file field
     - One bit more in a port's field: a flip-flop, a hold mux on its data, a write
       enable from the slice's select and byte strobe, and an AND-OR into the slice's read
       data.
     - 1 ``sg13g2_dfrbp_1``, 1 ``sg13g2_mux2_1``, 1 ``sg13g2_nand2_1``, 1 ``sg13g2_inv_1``,
       1 ``sg13g2_a21o_1``
     - ``asrc_top``: each of the four slices
   * - A control term of the datapath
     - A changed enable or select term, with a pipeline flip-flop where its timing needs
       one.
     - 1 each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_a21o_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``,
       ``sg13g2_dfrbp_1``
     - ``asrc_port``: anywhere in the core

Every spare group holds the same cells: 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``, 2
``sg13g2_inv_1``, 1 ``sg13g2_buf_2``, 1 ``sg13g2_a21o_1`` (AND-OR), 1 ``sg13g2_o21ai_1``
(the kit's OR-AND, inverted), 1 ``sg13g2_mux2_1``, 1 ``sg13g2_xor2_1`` and 2
``sg13g2_dfrbp_1``, with 3 ``sg13g2_tielo`` and 2 ``sg13g2_tiehi``. Two groups stand at each
place that the sketches name, so that each fix finds twice its flip-flops and at least twice
its gates at hand. A synchronizer's groups stand within 60 um of wire of its flip-flops,
which adds a few ps at the slow corner, so that the test-mode exit costs the reset path
little more than its two gates. A slice's groups stand at the mean place of its logic.
A regular grid of groups covers the rest
of each level's standard-cell area for fixes elsewhere: 4 by 3 over the partition's core and
8 by 2 over the top's north strip.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Flip-flops
     - Share of the level's standard-cell area
   * - ``asrc_port``
     - 12 on the grid, 2 at each of 2 reset synchronizers
     - 288
     - 32
     - 0.8%
   * - ``asrc_top``
     - 16 on the grid, 2 at each of 2 reset synchronizers, 2 at each of 4 slices
     - 504
     - 56
     - 1.8%

The spares are placed after placement repair and fixed there, ahead of the clock tree. No
later stage may resize, move or remove them. Their names begin with ``spare_``, then the
group (``grid_C_R``, ``core_reset_N``, ``stream_reset_N``, ``axi_reset_N`` or ``sliceP_N``)
and the cell (for example ``spare_core_reset_0_nand2_1``), and their tie nets end in
``_net``. Each input is on a tie of its own group, with at most 6 inputs a tie, and every
output is open. The flip-flops' data and reset inputs are tied low, and they are in no scan
chain. Their clocks are connected to the clock of the logic beside their group (the core
clock on the grid) and are on the clock tree, for two reasons. A metal-only fix can add no
clock buffer, so a flip-flop that it connects must already be a load of the tree, whose
skew was signed off with it. And the sign-off timing checks take every flip-flop as a
register that must be clocked in some mode.

Release 1.4 made the test-mode exit in metal with 8 spare cells of the partition and 7 of
the top, all from the groups beside the reset synchronizers. Release 1.5 has the exit in the
RTL, so every spare cell of both levels is free again and the groups stand ready for the
next metal-only fix.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance in ``asrc_port``
     - Macro
     - Contents
     - Place
   * - ``u_hist0``, ``u_hist1``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 128 frames of channels 0 to 3 and 4 to 7
     - west column, R90, pins facing east
   * - ``u_coef_even``, ``u_coef_odd``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - even and odd phases
     - east column, R270, pins facing west
   * - ``u_stamp``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 256 stream-clock stamps
     - east column below the coefficients, R270

``A_DLY`` is tied to 1 on every macro, and the bit masks are tied to all ones.
