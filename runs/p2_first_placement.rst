P2: first placement of the partition
====================================

The partition was taken through floorplan, scan swap, a first placement, scan stitching and
timing-driven global placement (``make place-port``, commit 8c36094).

Floorplan
---------

The outline was derived from the synthesized area as the floorplan note describes:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - macros
     - 350,628 um2
   * - synthesized cells
     - 400,730 um2
   * - scan flop swap (4,610 flops)
     - 75,279 um2
   * - cells with 15% for the tree and repair
     - 547,411 um2
   * - core at 56%
     - 1033.92 x 1549.80 um (aspect 1.499)
   * - die
     - 1041.60 x 1557.36 um

The plan's 930 x 1,395 um assumed 18 um2 a cell and no scan swap. The netlist has 18.9 um2 a
cell, and the swap to muxed scan flops adds 16 um2 a flop.

Result
------

Utilization after placement is 54% (857,370 um2 with the macros), before the clock tree and
timing repair. With ideal clocks and placement parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - worst overall, ``scan_en`` to a capture register's scan enable (flow mode only)
     - +1.13
   * - coefficient memory to its capture register (6.74 ns clock to output)
     - +1.21
   * - MAC lane product
     - +1.19
   * - ratio tracker period
     - +1.16
   * - RATE_INC into the stream domain, against the 8.68 ns bound
     - +1.98

The coefficient read of review case R7 and R9 arrives at 6.88 ns, with no logic between the
memory and its capture register. Hold is -0.63 ns before any tree or hold repair, which the
clock tree stage must repair.

Chains are 1,537, 1,537 and 1,536 flops. The floorplan checker passes this layout and refuses
the same layout with ``u_hist0`` turned to R0. Early sign-off gives PARTIAL with lock, sdc,
constrained and exceptions passing, and the equivalence check proves the placed netlist equal
to the RTL.
