S2: first whole sign-off of the top
===================================

The top was taken from placement through its clock tree, routing, fill and GDS against the
routed partition's views, and the sign-off command ran every check on it (``signoff run
signoff/asrc_top.toml``, commit 3705256 for the layout). The run was repeated with
``--record`` on the same layout once the partition's own run passed.

Result
------

Every layout, timing and function check passed on the first run. Levels failed only because
the partition's run of that moment said FAIL, on a stale pending row, and record had no row
yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func and bist, slow corner
     - +0.201 ns (an output path to ``scan_out[3]``)
   * - hold, fast corner
     - +0.094 ns
   * - clock insertion delay, skew, port skew, slew at typical
     - 2.289 ns, 0.204 ns, 0.098 ns, 72 ps
   * - power on the workload at typical, all levels
     - 94.0 mW
   * - static IR drop, VDD and VSS (share 1.5%)
     - 0.16%, 0.19%
   * - DRC (862 rules), LVS, router and antenna faults
     - 0, 0, 0, 0
   * - mutants caught, whole draw and control
     - 29 of 30, 17 of 20
   * - lines and branches covered
     - 99.1%, 98.3%

DRC took 34 minutes of the 38.

The repeated run with ``--record`` on the same layout (after commit e3d3248) gave, in the
sign-off command's own summary:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  bench        19 of 19 items passed, 70 s
   PASS  crossings    8 of 8 items passed, 75 s
   PASS  parasitics   3 of 3 items passed, 81 s
   PASS  electrical   28 of 28 items passed, 84 s
   PASS  corners      15 of 15 items passed, 85 s
   PASS  slack        66 of 66 items passed, 85 s
   PASS  macros       7 of 7 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  exceptions   3 of 3 items passed, 182 s
   PASS  clocks       21 of 21 items passed, 182 s
   PASS  constrained  26 of 26 items passed, 183 s
   PASS  sdc          37 of 37 items passed, 185 s
   PASS  gatesim      22 of 22 items passed, 255 s
   PASS  power        8 of 8 items passed, 306 s
   PASS  rtl          6 of 6 items passed, 407 s
   PASS  routing      6 of 6 items passed, 423 s
   PASS  ir           2 of 2 items passed, 431 s
   PASS  mutants      2 of 2 items passed, 571 s
   PASS  lvs          10 of 10 items passed, 622 s
   PASS  drc          3 of 3 items passed, 2281 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS asrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

What the layout needed
----------------------

.. list-table::
   :header-rows: 1

   * - Failure seen
     - Cause
     - Fix
   * - global route overflow at the centre of the north strip
     - about 2,550 nets over some 1,700 tracks at 40% strip density
     - strip sized for 22% density (408 um), design review case C4
   * - antenna ratios up to 245 against 200 in sign-off, clean in the router's own check
     - the partition's abstract has no antenna values for the gates behind its pins
     - a diode at each of the 2,284 partition inputs, inside the facing regions
   * - one Metal5 spacing marker over a partition
     - a top net routed through a gap in the partition's Metal5 obstruction
     - Metal1 to Metal5 blocked over the partitions
   * - slew, load and ``scan_out`` setup faults at the extracted slow corner
     - repair on estimated wires left no margin
     - 20% slew and load margin, and a repair round on extracted wires
   * - AXI registers timed through the clock mux's test input
     - the tree builder balanced ``axi_clk`` against the wrong input
     - nine buffers on ``axi_clk`` ahead of the mux, matching both inputs to 2 ps

Flat timing (own check) on this layout gives setup +0.296 ns and hold +0.012 ns over both
levels, with the facing registers' hold into each partition at +0.194 ns (review case R8)
and the BIST compare path at +1.273 ns (R9). The facing registers are clocked 0.21 to
0.27 ns later than the partitions' port registers at the slow corner. One buffer ahead of
each partition's clock pin would bring that to about 0.1 ns, and is left for the next
layout, since every slack across the boundary is positive.

Hold repair on global routes added 3,649 buffers. Their cause has not been examined.
