R12: release 1.7
================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a fresh clone of commit 2887d25
with an empty build folder and an empty home folder, and exited 0 after 7,582 s. It built
the partition, the row top and the derivative top from the RTL to GDS, signed off each in
that order, ran the own checks of the partition and both tops, built the hand-off package
of all three and ran the four-state and BIST fault simulations. Before it, ``signoff run
--record`` of the three configurations ran on one build of commit a13a289: the partition
repeated its R10 figures, and both tops' figures went into ``runs/signoff.csv`` (commit
b808d31). Release 1.7 is commit 7df5e18: the commits after 2887d25 change the own testbenches'
shared code, the harnesses of ``proof-coef-regs`` and ``proof-coef-write`` and documents,
none of which ``make signoff`` reads, since CI at 2887d25 failed ``proof-coef-regs`` (run
record B3). The release run's GDS carry the SHA-256 of the record build (first 16 digits):

.. list-table::
   :header-rows: 1

   * - Level
     - GDS SHA-256
     - Against
   * - ``asrc_port``
     - ``d78cd5b209d15e7e``
     - runs R10 and R11, the same
   * - ``asrc_top`` (row layout)
     - ``9fda749ef64175ee``
     - the record build, the same; new against R11 (``33d079803b26b193``)
   * - ``asrc_top_2x2`` (derivative)
     - ``5fcf90d2d11319c3``
     - the record build (layout D11 of run record T6), the same; new against R11
       (``4981b70235266b21``)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS asrc_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asrc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS asrc_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults

Every check of each run, as its ``report.json`` gives it: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals and record passed at all three levels, and levels at both
tops; frozen, rebuilt and faults had nothing to judge, nor had levels at the partition.
The mutation check's survivors are run R10's at every level.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asrc_port``
     - ``asrc_top``
     - ``asrc_top_2x2``
   * - die (um)
     - 1002.72 x 1500.66
     - 4162.08 x 1753.92
     - 2096.16 x 3481.38
   * - power on the workload (own share)
     - 7.93 mW
     - 36.76 mW (5.03 mW)
     - 36.33 mW (4.60 mW)
   * - setup, hold
     - +1.335 ns, +0.034 ns
     - +0.759 ns, +0.009 ns
     - +0.854 ns, +0.019 ns
   * - static IR drop of the level
     - 0.020%
     - 0.073%
     - 0.101%
   * - cell area, synthesized cells
     - 475,282 um2, 16,052
     - 376,319 um2, 7,882
     - 372,077 um2, 7,882
   * - mutation check, default draw caught
     - 27 of 30
     - 29 of 30
     - 29 of 30
   * - DRC and router violations
     - 0, 0
     - 0, 0
     - 0, 0

The row top's worst setup path is the core reset's recovery at the BIST controller
(``u_core_reset_sync.stage2`` to ``u_mbist.mbist_ren[0]``), and its worst hold path, in
shift at the fast corner, the ``up_mask[3]`` input into ``u_capture.capture_mask[3]``. The
derivative's worst hold in shift is +0.037 ns, from a slice's coefficient address into the
BIST controller's address.

Own checks, hand-off and simulations
------------------------------------

Row top:

.. code-block:: text

   PASS flat-timing: setup 0.763 ns (reg2reg, func slow), hold 0.003 ns (reg2out, shift fast), R9 setup 1.462 ns (func slow), E5 setup 1.033 ns (func slow), E5 hold 0.299 ns (func fast), R8 hold 0.086 ns (func fast)
   PASS clock-arrival: largest offset +0.032 ns (u_port3 fast), AXI root +0.002 ns (slow), within 0.050 ns
   PASS scan-shift: 16 chains of asrc_top, chains 0-3 mean 986.8, widest 0.1% off; chains 4-15 mean 1492.0, widest 0.0% off
   PASS ir-per-macro: asrc_port in asrc_top, worst memory pin 0.001%, both levels VDD 0.093%, VSS 0.080% (limits 1.5% a level, 3.0% in all)
   PASS partition-budgets: setup +0.983 ns (test, u_port2, func slow), hold +0.086 ns (north_inputs, u_port0, func fast)

Derivative:

.. code-block:: text

   PASS flat-timing: setup 0.857 ns (in2reg, func slow), hold 0.019 ns (reg2reg, func fast), R9 setup 1.462 ns (func slow), E5 setup 2.692 ns (func slow), E5 hold 0.299 ns (func fast), R8 hold 0.056 ns (func fast)
   PASS clock-arrival: largest offset +0.031 ns (u_port3 fast), AXI root -0.032 ns (slow), within 0.050 ns
   PASS scan-shift: 16 chains of asrc_top, chains 0-3 mean 986.8, widest 0.1% off; chains 4-15 mean 1492.0, widest 0.0% off
   PASS timebase-latency: time base to the tb_count input registers in 2 stages, at most 4
   PASS ir-per-macro: asrc_port in asrc_top_2x2, worst memory pin 0.001%, both levels VDD 0.121%, VSS 0.087% (limits 1.5% a level, 3.0% in all)
   PASS partition-budgets: setup +1.664 ns (test, u_port1, func slow), hold +0.056 ns (north_inputs, u_port3, func fast)
   PASS pin order of build/asrc_top_2x2/final.def matches doc/pins/asrc_top_2x2.csv: 1369 pins, north 490, south 490, west 389
   OUTPUTS slow: 61844 of 61844 cycles equal
   VIOLATIONS slow: 765 on 48 instances, by cause reset 16, scan-input 749
   OUTPUTS fast: 61844 of 61844 cycles equal
   VIOLATIONS fast: 279 on 29 instances, by cause scan-input 279

The scan shift of the partition, both time-base checks, the spare checks of all three
layouts (every spare free), both other pin orders, BIST on the final netlists of both tops,
the derivative's four-state runs on its netlists (``workload``, ``reset_core``,
``tester``), the 27 SDC read-backs of the hand-off with every view of the derivative named
``asrc_top_2x2`` and the row's ``asrc_top``, and the four-state and BIST fault runs on the
RTL passed as well. In the derivative's delay simulation all 20 exits lasted 2 edges, and no
timing-check violation fell at an exit.

Clock gating and clock arrival of the row top
---------------------------------------------

The sign-off reports list the worst path of each group only, and no own check reports the
clock-gating checks, so we timed them once, flat, on the own checks' inputs (both levels'
final netlists with sign-off's extraction and the top's constraints, as ``flat-timing``
reads them): ``find_timing_paths`` to the ``GATE`` pin of each of the 317 gates, in every
mode at slow and fast. The worst at the top is +1.124 ns setup
(``u_mbist.g_port[3].u_bus_gate``, func and bist, slow) and +0.375 ns hold
(``u_mbist.u_march_gate``, fast); in the partitions +1.870 ns (``u_out_gate``) and
+0.257 ns (``u_readback_gate``). The same sessions gave the mean clock arrival at the top's
own registers, spares aside, for the integration notes: 2,895 on ``core_clk`` at 2.458 ns
(slow) and 1.032 ns (fast), 1,056 on ``axi_clk`` at 2.419 ns and 0.981 ns. The query is no
make target, and its figures hold for this layout alone.

On the same build
-----------------

* ``make delay-sim delay-sim-bad delay-sim-probes-bad eco-stops`` for the row layout: exit 0
  after 2,329 s, beside the two strict antenna runs. Slow and fast gave 61,844 of 61,844
  cycles equal to the zero-delay run and every exit 2 edges. The timing-check violations
  fell at scan inputs, held resets and a stream reset synchronizer's first stage, and once,
  at the fast corner, at the AXI read data gate's enable in an exit (``VIOLATIONS slow: 774
  on 52 instances, by cause reset 16, scan-input 758``; ``VIOLATIONS fast: 280 on 31
  instances, by cause exit 1, scan-input 276, synchronizer 3``). The delay simulation's
  bad cases and the probe search's failed as they should, and the ECO stage passed the test
  change on the partition's layout and refused each of its bad inputs with its own message.
* ``make own-checks-bad own-checks-bad-2x2``: exit 0 after 235 s, every bad case of the
  partition, the row top and the derivative failing as it should.
* ``make antenna-strict-top`` and ``make antenna-strict-top-2x2`` at 4 threads each: no
  marker on either top's GDS (``STRICT ANTENNA asrc_top: 0 markers on 0 gates``, and the
  same for ``asrc_top_2x2``), 37 minutes each side by side. The partition's strict run of
  release 1.5 (record R10) stands, its GDS being the same. The derivative's first start,
  beside the row's in the same build folder, stopped at once when the two makes wrote the
  same content hash file, and it was started again on its own.
* ``make picture-final-top`` and ``make picture-final-top TOP_LEVEL=asrc_top_2x2``: the
  pictures in the README and the floorplan note.

CI from fresh clones with an empty home folder: at commit 2887d25 it failed after 1,739 s on
``proof-coef-regs`` (run record B3, section The coefficient load proofs); at commit 7df5e18
it exited 0 after 2,046 s, with ``proof-update-strobe`` proved by PDR in 66 s; at commit
e2aba2a, with PDR's limit raised to 1,800 s, it exited 0 after 2,031 s, the slowest proof
taking 233 s.

Not run
-------

The kit's extra DRC rules and density in the release run (the record runs ran the extra
rules and passed), the typical corner and OCV derate in the delay simulation, and power at
other corners or workloads.
