P1: first synthesis of the partition
====================================

The partition was synthesized flat at the slow corner with the technology LEF and with the
units kept in the cell names (``make synth-port``, commit 8c36094, ``LANES`` = 2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - interpolator with two MAC lanes
     - 7,095
     - 98,380
   * - gain mixer
     - 4,824
     - 63,982
   * - ratio tracker
     - 2,976
     - 61,467
   * - history writer
     - 2,592
     - 79,791
   * - N/CTS generator
     - 2,066
     - 35,536
   * - partition's own logic (pin registers, capture, output)
     - 1,221
     - 55,421
   * - BIST collar
     - 263
     - 3,750
   * - wrappers
     - 165
     - 1,611
   * - total
     - 21,202
     - 399,938

The partition has 4,610 registers. The estimate was about 18,000 cells, so the first netlist
is 18% over it.

Choice of LANES
---------------

The interpolator alone was synthesized with each lane count under the same constraints:

.. list-table::
   :header-rows: 1

   * - LANES
     - Interpolator cells
     - Partition (estimate)
     - Pass length (cycles)
     - Request to output (cycles)
   * - 1
     - 4,347
     - about 18,700
     - 512
     - about 545
   * - 2
     - 6,759
     - 21,202
     - 256
     - 288
   * - 4
     - 11,513
     - about 25,900
     - 128
     - about 160

One lane comes nearest the cell estimate, but its request-to-output latency of about 545
cycles breaks the specification's bound of 300 cycles, which is stated for two lanes. We
keep ``LANES`` = 2, which meets the bound with 12 cycles to spare.

The gap to the estimate was mostly the mixer, whose two 24 x 16 multipliers took 4,824
cells while the MAC lanes sat idle after each filter pass. The specification allows the
mixer to reuse the lanes, so the mixer now issues its eight products to the lanes after the
pass (run P3 below). The 16-stamp ring of the ratio tracker (512 registers) and the
four-frame buffer of the history writer (1,272 registers with the writer's state) are the
other large items, and both are needed by the function.

P3: mixer on the MAC lanes
--------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (cells)
     - After (cells)
   * - interpolator with two MAC lanes
     - 7,095
     - 7,641
   * - gain mixer
     - 4,824
     - 759
   * - partition's own logic
     - 1,221
     - 1,308
   * - ratio tracker, history writer, N/CTS, BIST collar
     - 7,897
     - 7,917
   * - total
     - 21,202
     - 17,790

With the mixer on the lanes the partition has 17,790 cells and 4,476 registers (361,551 um2),
within 1.2% of the estimate, so ``LANES`` = 2 is kept. One lane would now give 14,989 cells
and four lanes 23,239. The request-to-output latency grows by one cycle, to 289 cycles in the
partition's own simulation.

The top's own logic synthesized to 10,760 cells with the partitions as black boxes, against
an estimate of 12,500.
