Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each fault below was shown with a concrete failing case. The specification carries
every fix. A second reading of the plan against the requirements found cases S1 to S6, and
the specification settles them in the same way. Changes that we made to the plan while
writing the specification, laying out the top and verifying the releases are listed as C1
to C10, each with the case that called for it and the run that covers it. The plans of later
releases were reviewed in the same way: E1 to E5 for the metal-only change of release 1.4,
P1 to P5 for the clock gating of release 1.5, F1 to F5 for the derivative layout of
release 1.6, and K1 to K4 for the coefficient writes through a core reset of release 1.7.

The testbench runs named below are the ``+test=`` values of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A port's enable is cleared during a filter pass and coefficients are loaded at once.
       The writes reach the single-port coefficient memory while the pass still reads it.
       Readback had no interlock.
     - high
     - A load or readback is accepted only while every port it touches is disabled and
       reports idle, and no BIST run is pending or running. Otherwise the whole transfer
       gets SLVERR.
     - run ``coef`` (disable mid-pass, immediate load refused, back-to-back loads, full
       readback of every port)
   * - R2
     - Frames arrive on consecutive cycles and each needs two write cycles per history
       memory. The second frame overwrote the partition's input register before the first
       was stored.
     - high
     - Four-frame buffer in the history writer, writes only in cycles when the interpolator
       is not reading that memory, four credits per partition returned on ``bc_done``.
     - run ``burst`` (16 back-to-back frames during filter passes, checked against the
       model, latency still within 300 cycles)
   * - R3
     - BIST started over AXI while ports run. ``A_BIST_EN`` changes during functional
       accesses, and outputs are built from march patterns.
     - high
     - Start accepted only while every port is idle. ``A_MEN`` and ``A_BIST_MEN`` are low
       one cycle either side of each ``A_BIST_EN`` change. History index and CTS fill count
       restart after a run.
     - run ``bist`` (start refused mid-traffic, accepted when idle, reload and traffic
       after the run)
   * - R4
     - CTS computed from unwritten or stale stamps after power-up, enable, stream reset or
       BIST, with the update strobe set.
     - high
     - Fill count per port, cleared by either reset, enable and BIST. CTS stays 0 and the
       strobe low until 256 stamps are stored.
     - runs ``reset_stream`` and ``bist`` (first CTS against the model, 148,500 at
       148.5 MHz, 48 kHz, N = 6,144), and the four-state simulation after reset
   * - R5
     - A stream reset alone with the toggle at 1 makes the core side see a false edge and
       send a frame while the stream domain is in reset. A core reset alone fails the same
       way at its release.
     - high
     - The stream reset is synchronized into the core domain, and the edge detector raises
       no event while either reset is asserted and for 3 cycles after both end.
     - runs ``reset_stream`` and ``reset_core`` (toggle at 0 and at 1)
   * - R6
     - The SRAM supply stripes are Metal4 along the macro's height. After R90 or R270 they
       run east and west, parallel to the Metal5 straps, and connect to nothing.
     - high
     - A macro grid of vertical TopMetal1 straps over every macro, at least two per supply
       net, with via stacks down to the Metal4 stripes.
     - check_power_grid on every supply net in the partition flow (in CI), and static IR
       drop per macro
   * - R7
     - The coefficient interpolation in one stage takes about 10.7 ns at the slow corner
       against 8.68 ns.
     - high
     - Two stages, the difference and Booth selection and then the tree and final add.
     - placed timing of the partition at the slow corner, recorded in the run records
   * - R8
     - Facing register and partition input register are close, while the clock inside the
       partition arrives about 0.5 ns later. Hold misses on some 2,800 paths.
     - medium
     - The partition's timing views carry its clock insertion delay, the top's tree is
       balanced to it, and the north inputs carry a hold budget.
     - flat hold timing at the fast corner from the facing registers into each partition
   * - R9
     - The BIST compare straight from the raw 512x32 output misses 8.68 ns in func and bist
       modes.
     - medium
     - The compare takes data from the capture register at the macro pins, two cycles after
       the read.
     - setup in func and bist modes from the coefficient memories to the fail flags
   * - R10
     - With ``out_ready`` registered, a sink that drops ready loses a frame.
     - medium
     - ``out_ready`` drives the output register's load enable directly, with a 4.6 ns
       budget, and is the one partition input not registered at its pin.
     - run ``backpressure`` (random ready on every port, every frame seen once and in
       order)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 148.5 MHz, 44.1 kHz and N = 6,272 a truncated CTS averages 164,999.2 instead of
       165,000. The sink's clock runs 4.8 ppm fast and its FIFO underruns within minutes.
       A model written from the same formula agrees with the RTL.
     - high
     - The remainder of each division by 4,096 is carried into the next frame, so the mean
       CTS is exact.
     - run ``rates`` (mean CTS over the observed frames against 165,000, at 176.4 kHz with
       N = 25,088, which gives the same CTS and remainders as 44.1 kHz with N = 6,272)
   * - S2
     - The source pauses for 5 ms. The read position passes the write index and the port
       repeats old history. A port enabled after power-up or BIST filters random data or the
       march pattern.
     - high
     - A valid count, cleared by core reset, BIST and a source underrun. The output is zero
       with a zero mask until the whole 64-tap window has been written since the count was
       cleared. The read position is taken afresh from time stamps on every instant.
     - run ``startup_underrun``
   * - S3
     - A core reset asserted just before an AXI edge clears status registers that the AXI
       slave samples, so a write can be accepted with no response pending.
     - high
     - Core and AXI resets assert and release on a clock edge of their own domain, so every
       path through a cleared register into the other synchronous domain is timed.
     - runs ``reset_core`` and ``reset_axi`` (an access in the first cycle after each
       reset), and setup and hold timing between core_clk and axi_clk
   * - S4
     - A sink stalls for 2,000 cycles at 192 kHz. The plan gives no outcome, and the frame
       that carries a new CTS can be dropped with its update strobe.
     - medium
     - The waiting frame is held, later frames are dropped with a sticky overrun flag, and
       the update strobe is raised on every frame whose N and CTS differ from the last
       accepted pair.
     - run ``backpressure`` (long stall)
   * - S5
     - BIST accepted with ports disabled but upstream live. The history writers hold frames
       that can never be written, credits are lost and ``up_ready`` stays low. A port
       enabled during the run outputs march data.
     - medium
     - A BIST request holds ``up_ready`` low and waits for every credit before the march.
       Enabling a port during a run gets SLVERR.
     - runs ``bist`` and ``axi_errors``
   * - S6
     - A frame with an invalid channel leaves arbitrary data in the 64-tap window, and the
       output mask of a selected or muted channel is undefined.
     - medium
     - An invalid channel is stored as zero. Output mask bit j is the selected channel's bit
       of the newest frame when the pass starts, and 0 for a muted channel or an invalid
       window.
     - run ``startup_underrun``

Changes made while specifying and laying out
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Case
     - Severity
     - Decision
     - Covered by
   * - C1
     - The plan computes the position ahead from a predicted instant. The prediction and the
       newest frame at the time of computing both depend on exact cycle timing, so no model
       outside the design can check the output bit for bit.
     - medium
     - The position is computed from the instant's own stamp after it arrives, with a
       divider of at most 14 cycles. The budget becomes 3 + 14 + 4 + 256 + 8 + 8 + 1 = 294
       cycles against 300. With source stamps that advance by a whole number of ticks the
       result does not depend on which frame is newest.
     - run ``workload`` (``latency_cycles`` figure) and every bit-exact comparison
   * - C2
     - The stream domain reads ``RATE_INC`` from the core domain without a handshake.
     - medium
     - A ``RATE_INC`` write while the port is enabled gets SLVERR, so the value is static
       whenever the port's instants are used. The crossing is listed as static with this
       reason.
     - run ``axi_errors``
   * - C3
     - The window may lie up to 64 frames behind the newest while the writer adds up to
       four frames during one pass, which would overwrite the oldest taps being read.
     - medium
     - The window is valid only while the position lies less than 60 source periods behind
       the newest frame.
     - run ``burst``
   * - C4
     - With the north strip at the plan's 220 um, about 2,550 nets cross its centre over
       some 1,700 tracks, and global routing of the top overflowed.
     - medium
     - Release 1.0 sized the strip for 22% density, 408 um tall, making the die 4162.08 x
       1942.92 um. Release 1.1 gives each port's registers a slice of the register file
       above its partition on one shared bus, so that each class of wire crosses the strip
       once (run record X1), and the strip is 219.24 um tall at 41% (die 4162.08 x
       1753.92 um). The partitions' outline and the 30 um channels are unchanged.
     - top global route with no overflow, and the top's sign-off routing check
   * - C5
     - The specification bounded a BIST run at 5,400 cycles, so a run whose drain timer
       skipped its waits ended early and passed every check (mutant 90 of release 1.1's
       mutation check). A test program waits a fixed number of cycles for ``bist_done``.
     - low
     - The run takes exactly 5,161 cycles from the accepted start, and 5,164 from the
       handshake of an AXI start.
     - runs ``bist`` and ``axi_errors`` (run record M2)
   * - C6
     - After scan the reset synchronizers hold shifted values. Leaving test mode with the
       reset pins high released each partition for one cycle in the delay simulation.
     - low
     - Every reset pin is held low for 2 core cycles with ``scan_en`` low before
       ``test_mode`` falls, and the resets are then released as after power-up.
     - ``make delay-sim`` (run record G1)
   * - C7
     - A late fix would need new cells, and so new base layers, because neither level had
       spare cells. The next release must make leaving test mode safe without the rule of
       C6.
     - medium
     - Both levels carry groups of spare cells sized from sketches of the fixes they serve
       (specification, section Spare cells), placed and fixed before the clock tree. A
       scripted ECO stage rewires them on a released database, and was tried on both
       levels with a throwaway change.
     - ``make spare-cells``, and in release 1.3 ``make eco-trial-port`` and ``make
       eco-trial-top`` with sign-off's frozen check (run record R8); release 1.4 makes the
       fix (E1 to E5 below)
   * - C8
     - The AXI clock root reached its registers 53 ps early at the slow corner and 61 ps at
       the fast one against the core tree, over the plan's 50 ps, because its buffer chain
       was sized on placement estimates and gained more delay from fast to slow than the
       tree's path.
     - low
     - The functional input takes a copy of the tree's buffers from the ``core_clk`` pin to
       the mux's test input, and the clock balance rounds trim it on extracted wires. The
       hold buffer that the early root called for is gone; hold repair still buffers AXI to
       core transfers inside the slices for the skew between their leaves.
     - the clock-arrival check, which judges the AXI root too (run records T4 and R8)
   * - C9
     - Each mode's hand-off SDC counted its port budgets from a reference chosen at the slow
       corner, up to 14 ps off the mean at the fast corner.
     - low
     - One SDC per mode and corner, each with its reference measured at its corner.
     - ``make handoff-check`` (run record T4)
   * - C10
     - Sign-off's antenna check and the router take a diode from anywhere on the net, so a
       gate joined to its diode only through a higher metal passes, as at a partition's
       edge.
     - low
     - The kit's deck in its strict form runs on both levels' final GDS. It finds nothing,
       so no diode was added. On release 1.2's layout the edge nets stood at up to 199.5
       against 200.
     - ``make antenna-strict``, outside CI (run records X2 and R8)

Review of the metal-only change for release 1.4
-----------------------------------------------

The plan for release 1.4, the test-mode exit made in metal on release 1.3's layouts, was
reviewed with the requirements, the specification, the reset synchronizers' RTL, the ECO
stage and the spare lists. Five faults were shown. Each fix is in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan changed the RTL and the testbench in place and rebuilt the base layout from
       an older commit, which a shallow or exported checkout lacks. CI would then place an
       RTL that never ships, and scan insertion would put the new flip-flops into the
       chains.
     - high
     - The RTL, testbench, constraints and layout scripts stay as release 1.3 has them, so
       make rebuilds its layouts by content. The RTL and testbench changes are patches in
       ``eco/`` applied to a copy. Each level has an ECO configuration with the locked
       limits, a ``[frozen]`` table and the ECO's own targets, and CI runs lock, design,
       bench and mutants of both on the patched copy.
     - ``make signoff`` from a fresh clone, which rebuilt release 1.3's GDS with R8's
       SHA-256 and signed off the ECO variants with ``--release`` (run R9); ``make ci-eco``
   * - E2
     - Each exit's clear inverter needs ``test_mode``, and the stage destroyed and rerouted
       every net that gained a pin. ``test_mode`` runs about 4 mm across the top and
       1.26 mm in the partition, so its reroute would reach Metal5 or TopMetal1, break the
       upper masks and touch edge nets whose antenna ratios stand at up to 199.5 of 200.
     - high
     - A net that only gains pins keeps its wiring, and the router adds each branch from the
       nearest point of the net, with guides below Metal5. The stage stops on any shape of
       Metal5, TopMetal1, TopMetal2 or their vias that differs from the release, and the
       kit's strict antenna deck runs on the ECO GDS. At the top one inverter clears both
       synchronizers' exit flip-flops, because a second one beside the AXI synchronizer
       took a new Via4 to ``test_mode``'s Metal5 wire.
     - sign-off's frozen check with those six layers held (no change on either level), the
       stage's comparison and its stops on bad inputs (``make eco-stops``), and the strict
       antenna deck on both ECO GDS, no marker (run record E1)
   * - E3
     - The stage's free-spare test counted a flip-flop's clock pin as an input off its
       ties, so every spare flip-flop looked used and the change list was refused. The own
       spare check would also fail every used spare.
     - medium
     - The free-spare test leaves out the clock pin. The spare check reads the change list
       and accepts exactly the pins it names, and ``doc/spares`` is written from the ECO
       layouts with the used cells and the free ones of each group.
     - the ECO stage on both levels (8 and 7 spares taken), ``make spare-cells`` and
       ``make spare-cells-bad`` with a change list that lacks one of its lines (run record E1)
   * - E4
     - In the partition the stream domain's exit flip-flop reaches the core domain's
       synchronizer of the stream reset through the new gates, and the crossing entry
       named only the old second stage, so the crossing check would fail on the ECO netlist.
     - medium
     - The partition's ECO configuration names the exit flip-flop by its netlist name,
       ``spare_stream_reset_0_dff_1``, with its reason.
     - the crossings check of the partition's ECO configuration, one crossing on that entry
       (runs E1 and R9)
   * - E5
     - ``test_mode`` is held by case analysis in every mode, so its fall into the exit
       flip-flops is timed nowhere, and it reaches the synchronizers at different times.
       The stream and AXI clocks pass a plain mux, so a fall while a functional clock is
       high makes a short pulse. An exact exit cycle would differ between the zero-delay
       and the delay simulation.
     - medium
     - The exit flip-flops are a two-stage synchronizer of the fall in each domain, and the
       specification gives the exit as a bound of 2 to 3 edges of the domain's clock
       (section Scan). The release from the second exit flip-flop is a timed path in func
       and bist. The testbench and the delay simulation drop ``test_mode`` once while a
       functional clock is high. An entry that names ``test_mode`` as a crossing matches
       nothing under that case analysis and fails, so the crossing entries name the exit
       flip-flops only where they feed another domain (E4).
     - the testbench's exits in the ``tester`` run on the patched RTL and, in sign-off's
       gate simulation, on the ECO netlists; flat timing of the release by the second exit
       flip-flops, setup +0.609 ns and hold +0.351 ns (run E1); the delay simulation of the
       exit at slow and fast (run record G2)

Review of the clock gating for release 1.5
------------------------------------------

The plan for release 1.5, clock gating at both levels with the function unchanged, was
reviewed with the requirements, the specification, the RTL of the units that it gates, the
constraints, the sign-off configurations, the kit's Liberty data for the clock gate and
release 1.4's power reports. Five faults were shown. Each fix is in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan counted the MAC lanes idle for 344 of 600 cycles, as if only the 256 filter
       reads kept them busy. Each tap reaches the lanes about 8 cycles after its read, and
       the mixer's gain products pass the same lanes after the result. A lane gate on the
       stepping state drops the last 8 taps of channels 6 and 7, and one on the busy state
       leaves every gain product stale.
     - high
     - Each lane stage is enabled by its own valid bit, ``active_pipe[k + 2] ||
       mix_pipe[k]``, for filter taps and gain products alike, about 272 busy cycles a
       frame (specification, section Clock gating).
     - the testbench's ``workload`` and ``rates`` runs on the RTL and on the synthesized and
       routed netlists, every channel against the model; ``make gate-edges``, which counts
       each lane stage's gated edges against its valid bit, and its lane-stage fault (first
       stage on the stepping state), which fails with E 12800 < R 13184
   * - P2
     - The plan grouped the partition's time register with registers that load once a
       frame. It loads every cycle and is the ratio tracker's instant time, so a frame-gated
       copy gives sample instants up to 600 cycles stale. The plan also counted the capture
       registers' saving, which release 1.4's 11 gates over 2,002 flip-flops already take.
     - medium
     - ``time_count`` stays on the free clock, the capture registers keep their gates of
       release 1.4, and the baseline is recounted per unit from sign-off's per-instance
       power report.
     - the own time-base latency check (2 stages into all four partitions) and the
       testbench's ``rates`` runs
   * - P3
     - The core-side copies in the register file's slices (port enable, N, latency, select,
       gain) loaded from the AXI registers on every core edge. Gated on an AXI write, they
       miss the loads that a reset causes. After an AXI reset alone ``cfg_enable`` stays 1
       and the port keeps running. After a core reset alone the copies stay cleared, and the
       port stays disabled and muted. The partition's configuration inputs have no write
       strobe at its pins.
     - high
     - The copies load on ``commit_seen``, the write commit registered in the core clock,
       and while ``settle`` is not full, which is during either reset and for two core edges
       after both end. The partition's configuration registers load when their pins differ
       from them.
     - the testbench's ``reset_axi`` and ``reset_core`` runs; ``make reset-alone-bad``
       (copies without ``settle``, ``reset_axi`` fails on frames for unused instants and
       ``reset_core`` on its watchdog); the P3 fault of ``make gate-edges-bad`` (E 102 < R
       133); ``make proof-release-regs`` against release 1.4 and its bad case (``cfg_n`` of
       port 2 at step 2); ``make config-follow`` for the partition's compare gates
   * - P4
     - The plan gated the BIST controller and the collars while idle. The start detector
       resets to 1 and clears only on a clock edge with the pin low, so with its clock
       stopped no pin start is accepted. After a run the collar needs 2 to 3 edges once the
       enable falls to leave the BIST port. Gated on the enable, the macros stay on the BIST
       port and the history writer never writes again, though the run reports done.
     - high
     - The collar's gate is open while any of ``mbist_en``, ``run``, ``bist_en`` or
       ``changed`` is set. The start detector and the refused flag stay on the free clock.
     - ``make bist-idle`` (pin starts after 8,000 idle cycles, read-back of all 1,024 words
       of every port and traffic after the runs) and ``make bist-idle-bad`` (start detector
       gated, collar without ``bist_en``); the collar fault of ``make gate-edges-bad``
       (E 5141 < R 270073); the testbench's ``bist`` and ``tester`` runs on the RTL and the
       netlists
   * - P5
     - The top's worst path at release 1.4's sign-off (+0.106 ns) is an AXI to core
       transfer into the register file's response register. Gating it moves the enable onto
       the gate's ``GATE`` pin, which sees the clock 0.4 to 0.5 ns ahead of the flip-flops,
       while only 0.15 to 0.2 ns of enable mux leaves the path, about -0.2 ns in all.
     - high
     - The response register, and every register whose enable comes from a path within
       0.5 ns of the worst, stays on the free clock. The gate list was fixed after the
       clock-gating checks on the placed design.
     - sign-off's setup at the slow corner in every mode on the routed top, +0.496 ns
       (a scan output, func and bist) against release 1.4's +0.106 ns, with the response
       register at +0.965 ns; the worst clock-gating check in func and bist at the slow
       corner, +1.336 ns at the top (``u_mbist.g_port[3].u_bus_gate``) and +1.913 ns in the
       partition (a channel gate), 0.84 ns and 0.58 ns from each level's worst setup path
       (record runs of run R10)

The review also found these parts of the plan sound: the capture register gated on an
accepted frame (about 3.8 ns for the enable against a gate clocked 0.5 ns early), the
partition's frame registers gated on the broadcast valid, the output register's gate of
release 1.4, shift with ``scan_en`` on the test enable, the case analysis of the bist mode,
both power targets, the measurement against release 1.4 (same bench, whole run, typical
corner, each partition at its own figure) and the utilization, which moves by under one
point.

Derivative layout review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The row layout's TopMetal2 pairs (pitch 50.40 um, offset 5.00 um) put one pair in
       the south pin strip. Over the derivative's outline no whole pair falls in the north
       pin strip at any strip height from 107 to 111 rows, so the port buffers of ports 2
       and 3 have no supply.
     - medium
     - The pairs are placed from the derived outline: 68 steps of 50.70 um between the
       middles of the two pin strips, a whole pair in each.
     - the derivative's floorplan check (a pair of VDD and VSS in each pin strip) and its
       bad case ``make check-floorplan-top-2x2-north-bad``; sign-off's grid and IR checks on
       the derivative
   * - F2
     - The requirements hold channels between partitions to 35 um. ``u_port0`` faces
       ``u_port2`` across the logic strip, about 420 um apart, and the plan did not list that
       with the row rules that the derivative gives up.
     - medium
     - The derivative states that its rows stand 419.58 um apart across the strip that holds
       the top's logic, beside the other row rules it does not meet. Its column channel is
       30.24 um, and the row layout meets every row rule.
     - the derivative's floorplan check (column channel at most 35 um) and its bad case
       ``make check-floorplan-top-bad-2x2``; the README, the floorplan note and the
       integration notes
   * - F3
     - At most 111 rows of strip fit the die goal. With the capture register, decoder, time
       base and BIST controller at the strip's centre, about 1,470 nets would cross the west
       column on 1,998 horizontal tracks, 74%.
     - medium
     - The capture register and the decoder stand in a region at the strip's west end beside
       their pins, the synchronizers, time base and BIST controller between the columns, and
       the strip is 111 rows.
     - global route without overflow and the routed cut counts in the floorplan note
       (1,144 nets, 57%, through the west column, and no pin net, run record T5); sign-off's
       die-area goal
   * - F4
     - The row layout's scripts assume that every partition's pins face north: the clock
       balance puts each chain stage 2 um above the pin, inside a mirrored partition, and
       every stage script read the row layout's setup by a fixed path.
     - medium
     - The shared scripts read the setup of the level being built (``SETUP``), and a chain
       stage stands below the clock pin of a partition in MX or R180. Release 1.5's layouts
       rebuild with run R10's GDS SHA-256.
     - the derivative's clock-arrival check; the SHA-256 of both release 1.5 GDS in the
       release run's record
   * - F5
     - Both hand-off packages would name their macro and Liberty cell ``asrc_top``, with
       different outlines and pins.
     - low
     - The derivative's hand-off views carry the cell name ``asrc_top_2x2`` (integration
       notes, section Views).
     - the hand-off's read-back of the derivative's views under that name, and its bad case
       ``make handoff-names-bad``

Coefficient writes through a core reset
---------------------------------------

Release 1.7 carries a coefficient write that got OKAY through a core reset (Liffey-ASRC
interface, section Conflicts). K1 is the fault that called for it. The change was then
reviewed by working cases through it edge by edge, in simulation, which found K2 to K4. W is
the write's handshake edge and I = W+3 the edge that issues it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The write gets OKAY at I and reaches the memories at I+3 through three registers that
       the core reset clears. A core reset synchronized at W+3 to W+5 drops it, and the word
       keeps its old value in every port. With a partition's reset one edge ahead of the
       top's, W+6 drops it too.
     - high
     - A write whose core reset is seen at I+1 to I+4 is issued again two core edges after
       the reset ends, and no transfer is accepted until that write is through. Answering
       later instead cannot be exact both ways, since the partitions synchronize the reset
       themselves (run record B3).
     - ``make coef-write-reset`` (108 cases, offsets 0 to 8, partition resets one edge
       ahead, aligned and behind), which fails 36 cases on release 1.6's register file, and
       its bad cases
   * - K2
     - The second write's issue edge can be an AXI edge, where I never is. An AXI reset just
       after it clears the address and data that the slices then reload, and the second
       write puts zeros into word 0 of every selected port.
     - medium
     - The second write's strobe is a register of its own that either reset clears. The
       first write's strobe keeps the core reset alone.
     - the AXI reset cases of ``make coef-write-reset``, whose bad case clears the second
       strobe on the core reset alone
   * - K3
     - An AXI reset before the second write drops the owed write, whose address and data it
       clears. A partition whose reset came one edge later has written the word and the
       others have not, so the word is new in some ports after an OKAY.
     - medium
     - None in the RTL, since the AXI reset clears the write's address and data. The
       interface's Conflicts rows say that each selected port may then hold either word and
       that software writes it again.
     - the AXI reset cases of ``make coef-write-reset``, which accept either word per port
       there and no change to any other word
   * - K4
     - The edge counts of the second write hold at the top's synchronizer. With the
       partitions one edge ahead, the word lands at the ninth edge at which a partition
       samples the pin high.
     - low
     - The Conflicts row counts the edges at the top's synchronizer.
     - the interface's Conflicts row
