R11: release 1.6
================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a fresh clone of commit 3690ca4
with an empty build folder and an empty home folder, and exited 0 after 2,676 s. It built
the partition, the row top and the derivative top from the RTL to GDS, signed off each in
that order, ran the own checks of the partition and both tops, built the hand-off package
of all three and ran the four-state and BIST fault simulations. Before it, ``signoff run
--record`` of the three configurations ran on one build of commit 25cfa7f: the partition
and the row top repeated their R10 figures, and the derivative's figures went into
``runs/signoff.csv`` (commit aef363d). The release run's GDS carry the SHA-256 of the record
build (first 16 digits):

.. list-table::
   :header-rows: 1

   * - Level
     - GDS SHA-256
     - Against
   * - ``asrc_port``
     - ``d78cd5b209d15e7e``
     - run R10, the same
   * - ``asrc_top`` (row layout)
     - ``33d079803b26b193``
     - run R10, the same
   * - ``asrc_top_2x2`` (derivative)
     - ``4981b70235266b21``
     - the record build (layout D8 of run record T5), the same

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
   * - die area (um2)
     - 1,504,742
     - 7,299,955
     - 7,297,530
   * - power on the workload (own share)
     - 7.93 mW
     - 36.53 mW (4.80 mW)
     - 36.36 mW (4.63 mW)
   * - setup, hold
     - +1.335 ns, +0.034 ns
     - +0.496 ns, +0.016 ns
     - +0.354 ns, +0.004 ns
   * - static IR drop of the level
     - 0.020%
     - 0.050%
     - 0.060%
   * - cell area, synthesized cells
     - 475,282 um2, 16,052
     - 376,245 um2, 7,846
     - 375,425 um2, 7,846
   * - mutation check, default draw caught
     - 27 of 30
     - 29 of 30
     - 29 of 30
   * - DRC and router violations
     - 0, 0
     - 0, 0
     - 0, 0

Own checks, hand-off and simulations
------------------------------------

Row top:

.. code-block:: text

   PASS flat-timing: setup 0.273 ns (reg2out, func slow), hold 0.026 ns (reg2reg, func fast), R9 setup 1.462 ns (func slow), E5 setup 0.717 ns (func slow), E5 hold 0.299 ns (func fast), R8 hold 0.051 ns (func fast)
   PASS clock-arrival: largest offset +0.047 ns (u_port0 fast), AXI root +0.004 ns (fast), within 0.050 ns
   PASS ir-per-macro: asrc_port in asrc_top, worst memory pin 0.001%, both levels VDD 0.070%, VSS 0.062% (limits 1.5% a level, 3.0% in all)
   PASS partition-budgets: setup +0.273 ns (test, u_port3, func slow), hold +0.051 ns (north_inputs, u_port1, func fast)

Derivative:

.. code-block:: text

   PASS flat-timing: setup 0.383 ns (in2reg, func slow), hold 0.015 ns (in2reg, shift fast), R9 setup 1.462 ns (func slow), E5 setup 1.605 ns (func slow), E5 hold 0.299 ns (func fast), R8 hold 0.050 ns (func fast)
   PASS clock-arrival: largest offset +0.046 ns (u_port2 fast), AXI root -0.017 ns (slow), within 0.050 ns
   PASS scan-shift: 16 chains of asrc_top, chains 0-3 mean 984.5, widest 0.1% off; chains 4-15 mean 1492.0, widest 0.0% off
   PASS timebase-latency: time base to the tb_count input registers in 2 stages, at most 4
   PASS ir-per-macro: asrc_port in asrc_top_2x2, worst memory pin 0.001%, both levels VDD 0.079%, VSS 0.079% (limits 1.5% a level, 3.0% in all)
   PASS partition-budgets: setup +2.044 ns (out_ready, u_port1, func slow), hold +0.050 ns (north_inputs, u_port1, func fast)
   PASS pin order of build/asrc_top_2x2/final.def matches doc/pins/asrc_top_2x2.csv: 1369 pins, north 490, south 490, west 389
   OUTPUTS slow: 61844 of 61844 cycles equal
   VIOLATIONS slow: 767 on 50 instances, by cause exit 2, reset 17, scan-input 748
   OUTPUTS fast: 61844 of 61844 cycles equal
   VIOLATIONS fast: 280 on 28 instances, by cause scan-input 280

The scan shifts of the partition and the row top, both time-base checks, the spare checks of
all three layouts (every spare free), both other pin orders, BIST on the final netlists of
both tops, the derivative's four-state runs on its netlists (``workload``, ``reset_core``,
``tester``), the 27 SDC read-backs of the hand-off with every view of the derivative named
``asrc_top_2x2`` and the row's ``asrc_top``, and the four-state and BIST fault runs on the
RTL passed as well. In the derivative's delay simulation all 20 exits lasted 2 edges; the
two exit violations are the AXI exit flip-flops' recovery at the fall of ``test_mode``.

On the same build, or on the record build whose GDS are the release's, we also ran:

* ``make own-checks-bad own-checks-bad-2x2``: exit 0 after 107 s, every bad case of the
  partition, the row top and the derivative failing as it should.
* ``make delay-sim delay-sim-bad delay-sim-probes-bad eco-stops`` for the row layout: exit 0
  after 615 s. Slow and fast gave 61,844 of 61,844 cycles equal to the zero-delay run and
  every exit 2 edges; timing-check violations only at scan inputs, held resets,
  synchronizers and, once at the slow corner, an AXI gate's enable in an exit. The delay
  simulation's bad cases and the probe search's failed as they should, and the ECO stage
  passed the test change on the partition's layout and refused each of its bad inputs with
  its own message.
* ``make antenna-strict-top-2x2`` on the record build: no marker on the derivative's GDS
  (8.5 minutes at 4 threads). The row's strict run of release 1.5 (record R10) stands, its
  GDS being the same.
* CI from a fresh clone of commit 4bd64d4 with an empty home folder: exit 0 after 610 s.

Not run
-------

The kit's extra DRC rules and density in the release run (the record runs ran the extra
rules and passed), the typical corner and OCV derate in the delay simulation, and power at
other corners or workloads.
