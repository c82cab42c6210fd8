Liffey-ASRC checks beyond sign-off
==================================

Sign-off judges ``asrc_port`` and ``asrc_top`` one level at a time, with the partition seen
from the top through its timing views. Four checks of our own cover what that leaves out:
timing across both levels at once, a scan shift through every chain, the latency of the time
base into the partitions, and the static IR drop of each memory and of both levels together.
Each prints one ``PASS`` or ``FAIL`` line with its figure and exits non-zero on a failure. A
check that cannot read an input, or whose tool stops, fails.

Inputs
------

The checks read the netlists and parasitics that a sign-off run wrote for each level, never
the build folders that a layout run may be rewriting:

* the partition's netlist and SPEF files from its own sign-off run
* the top's netlist and SPEF files from its sign-off run, or from the slack-only sign-off run
  between layouts when there is no whole run
* the top's placed database, with a netlist and estimated wires written from it, while the top
  has no sign-off run at all

Every check first copies its inputs into its own folder under ``build/checks/`` and lists
where they came from in ``sources.txt`` there, because a layout or sign-off run may replace
them while the check works. ``make own-checks`` runs all four checks and
``make own-checks-bad`` runs the four bad cases.

Flat timing
-----------

The top's netlist is linked with the partition's netlist in all four places, each level's
SPEF is read (the partition's once for each of ``u_port0`` to ``u_port3``), and the top's
constraints are read as sign-off reads them. There is one session for each mode (func, bist,
shift) and corner (slow at 1.08 V and 125 C with maximum RC, fast at 1.32 V and -40 C with
minimum RC), with every clock propagated and on-chip variation.

Each session reports:

* the worst setup and hold slack of every path that starts at a register or memory
* hold from the top's facing registers into each partition's input registers (review case
  R8), with the constraints' 50 ps hold uncertainty
* setup from the coefficient memories' clock pins into their capture registers, and from
  those registers into the two coefficient fail flags (review case R9)
* the mean clock arrival of the facing registers and of the partition's port registers, and
  the spread of arrivals over both sets, for each partition

The facing and port registers are found from the timing graph as the two ends of every
register path between the top and a partition. Every such path runs from a facing register
to a partition's input register or back, because every partition pin but ``out_ready`` and
the test and reset pins is registered.

Paths from or to a top-level port are reported as ``setup all`` and ``hold all`` (the worst
of every path) but are not judged here. Their budgets count from the mean clock arrival at the registers, and a flat
session takes that mean over the registers of both levels, while the top's sign-off takes it
over the top's own registers. The port budgets are judged by the top's sign-off.

Pass rule:

* no negative setup or hold slack in any mode and corner
* no negative R8 hold at the fast corner
* no negative R9 setup in func and bist at the slow corner
* every net with a load annotated from a SPEF file

Arrivals and spreads are reported and not judged, because hold and setup across the
boundary already show what they cost.

Run it with ``make flat-timing``. ``make flat-timing-bad`` times func at the slow corner with
the core period cut to 4 ns and succeeds only if the check fails on setup.

Scan shift
----------

A testbench drives a netlist in shift mode (``test_mode`` and ``scan_en`` at 1, resets held
released, stream clocks low) with ``core_clk`` at 40 ns, and puts a random bit on every
``scan_in`` on each falling edge. The four-state simulator runs the netlist from X with the
kit's cell models, without their timing, and the kit's memory models in their functional
form. The partition is simulated alone with its 3 chains, and the top with the partition's
netlist in all four places and all 16 chains.

Each chain is also traced through the netlist, from its ``scan_in`` pin through buffers,
delay cells and inverters to each scan flop's ``SCD`` pin, to its ``scan_out`` pin, which
gives its length in flops. Chains 4+3N to 6+3N are traced through partition N.

Pass rule:

* from exactly the chain's length in cycles on, every bit at ``scan_out`` equals the bit put
  in that many cycles earlier, over at least 1,024 compared bits
* every chain is within 10% of its level's mean length (chains 0 to 3 at the top, and the
  partitions' chains 4 to 15)

Run it with ``make scan-shift`` (or ``scan-shift-port`` and ``scan-shift-top`` alone).
``make scan-shift-bad`` ties the partition's ``scan_in[1]`` off at its first load and
succeeds only if chain 1 fails.

Time-base latency
-----------------

Each of the 32 ``tb_count`` pins of every partition is followed forward to the register that
it loads and back through buffers to a register of the time-base counter (``u_timebase``),
counting the register stages on the way. The check fails on any other logic in the path.

Pass rule: every bit of every partition has the same number of stages, and it is at most 4.
The specification's two stages count the facing register and the partition's input register.

Run it with ``make timebase-latency``. ``make timebase-latency-bad`` puts one more register
on ``u_port3``'s ``tb_count[31]`` in a copy of the top's netlist and succeeds only if the
check finds ``u_port3`` uneven.

IR drop per memory and level
----------------------------

The static drop comes from the grid solution of each level's whole sign-off run, at the
supply of 1.2 V at which sign-off solves the grid. A supply rail drops below 1.2 V and a
ground rail rises above 0 V. The drop is reported at the ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins of each of the partition's five memories (review case R6), and as the worst node of
each rail for each level.

Pass rule:

* each level's worst drop on each rail, and each memory pin, within 1.5% of the supply
* the partition's and the top's worst drop on each rail added together within 3%

Run it with ``make ir-per-macro``. ``make ir-per-macro-bad`` holds each level to 0.001% and
succeeds only if the check fails.

Last results
------------

The partition came from its sign-off run with the frozen outline, and the top from the
slack-only sign-off run of the routed top that followed it. Both are routed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing
     - PASS
     - setup 0.307 ns (func, slow), hold 0.012 ns (func, fast), R8 hold 0.178 ns
       (``u_port0``, fast), R9 read 1.273 ns and compare 4.385 ns (func and bist, slow)
   * - scan shift
     - PASS
     - partition chains 1,492, 1,492 and 1,492 flops, top chains 0 to 3 of 983 flops and
       4 to 15 of 1,492, each seen after exactly its length
   * - time-base latency
     - PASS
     - 2 stages into every bit of all four partitions, against at most 4
   * - IR drop
     - FAIL
     - partition 0.025% (VDD) and 0.034% (VSS), worst memory pin 0.001%. The top has no
       grid solution yet, so the levels are not summed.

The worst flat setup path lies inside the top (``u_capture.capture_valid`` to
``u_capture.bc_sample[592]``) and equals the top's own sign-off figure. The worst flat hold
lies inside the partitions, at a history memory's ``A_DIN[3]``, and equals the partition's
own. No path across the boundary comes near either. The worst port paths, which are not
judged here, are ``u_port3``'s last flop of chain 13 to ``scan_out[13]`` (setup 0.151 ns) and
the upstream inputs into ``u_capture.capture_timestamp`` (hold 0.004 ns), both at the slow
corner.

The flat run's figures by mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Setup all
     - Hold all
     - R8 worst
     - R9 read
     - R9 compare
   * - func
     - slow
     - 0.307
     - 0.164
     - 0.151
     - 0.004
     - 0.806
     - 1.273
     - 4.385
   * - func
     - fast
     - 5.412
     - 0.012
     - 2.759
     - 0.012
     - 0.178
     - 5.793
     - 6.990
   * - bist
     - slow
     - 0.307
     - 0.164
     - 0.151
     - 0.004
     - 0.806
     - 1.273
     - 4.385
   * - bist
     - fast
     - 5.264
     - 0.012
     - 2.759
     - 0.012
     - 0.178
     - 5.793
     - 6.990
   * - shift
     - slow
     - 25.332
     - 0.164
     - 25.332
     - 0.014
     - 0.806
     - 32.593
     - 35.705
   * - shift
     - fast
     - 34.839
     - 0.012
     - 32.152
     - 0.012
     - 0.178
     - 37.113
     - 38.310

Clock arrival in func mode, mean of early and late, in ns:

.. list-table::
   :header-rows: 1

   * - Partition
     - Corner
     - Facing registers
     - Port registers
     - Spread
   * - ``u_port0``
     - slow
     - 2.484
     - 2.104
     - 0.500
   * - ``u_port1``
     - slow
     - 2.507
     - 2.073
     - 0.534
   * - ``u_port2``
     - slow
     - 2.515
     - 1.998
     - 0.637
   * - ``u_port3``
     - slow
     - 2.427
     - 2.038
     - 0.512
   * - ``u_port0``
     - fast
     - 0.983
     - 0.936
     - 0.101
   * - ``u_port1``
     - fast
     - 0.974
     - 0.914
     - 0.126
   * - ``u_port2``
     - fast
     - 0.983
     - 0.856
     - 0.179
   * - ``u_port3``
     - fast
     - 0.972
     - 0.889
     - 0.138

Each partition has 625 facing and 625 port registers. The top's facing registers are
clocked 0.38 to 0.52 ns after the partitions' port registers at the slow corner, and 0.05 to
0.13 ns after at the fast corner. That helps hold into the partitions and costs setup on the
way out, where the worst of the four is still 4.9 ns.

The bad cases:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Line printed
   * - ``flat-timing-bad``
     - core period 4 ns
     - ``FAIL flat-timing``: setup -6.668 ns (func, slow), R9 read -3.407 ns
   * - ``scan-shift-bad``
     - ``scan_in[1]`` tied to 0
     - ``FAIL scan-shift``: chain 1 broken after 0 flops, pattern not seen
   * - ``timebase-latency-bad``
     - one more register on ``u_port3``
     - ``FAIL timebase-latency``: ``u_port3`` bits differ (2 and 3 stages)
   * - ``ir-per-macro-bad``
     - limit 0.001% a level
     - ``FAIL ir-per-macro``: partition VDD 0.025% and VSS 0.034% over 0.001%

Not checked
-----------

* The IR sum over both levels waits for a whole sign-off run of the top, which alone solves
  the top's grid. Until then the IR check fails.
* Flat timing runs at the slow and fast corners only. The typical corner is not timed flat.
* Port paths are not judged in flat timing, for the reason given above.
* The scan shift checks shift alone. Capture, and patterns for stuck-at faults, are not
  simulated, and inputs other than the clocks, resets and test pins are left open.
* Figures that rest on the memories' Liberty views (R9 read, hold at memory pins) and on
  their functional models are estimates. The fast memory view is characterized at -55 C,
  against -40 C for the cells.
