T1: first placement of the top
==============================

The top was synthesized with the partition as a black box timed by its slow view, floor
planned with the four partitions in a row, and placed (``make place-top``, commit 01a49a2,
against the views of the partition's clock-tree database).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (partition of 1041.60 um at that time)
     - 4317.60 x 1806.84 um
   * - north strip, rows
     - 4309.92 x 215.46 um
   * - south strip, channels, side margins
     - 30.24 um each
   * - top's own cells
     - 9,705 (3,932 registers), 257,202 um2

The strip is sized for 40% density of the synthesized area with the scan swap and 15% for
the tree and repair.

Facing registers
----------------

Left to timing-driven placement alone, only 316 to 502 of each partition's 563 facing
registers sat above it, because the broadcast bus pulls them toward the capture register at
the centre. The floorplan now holds them in a placement region per partition, in the lower
45% of the strip directly above it, and the checker confirms 563 of 563 above their
partition for all four.

With the regions, scan_en, the resets and the broadcast enable each span over 4 mm, and the
stock repair built poor buffer chains that took WNS to -6.7 ns. A pre-placement repair of
the long nets followed by setup repair without pin swaps brought it to +0.44 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - WNS, TNS at the slow corner, ideal clocks
     - +0.44 ns, 0
   * - hold before any tree
     - +0.27 ns
   * - scan chains
     - four of 983 flops
   * - channels between partitions
     - 30.24 um (at most 35 um)
   * - early sign-off
     - PARTIAL, lock, sdc, constrained and exceptions passing
   * - equivalence with the RTL, partitions compared at their pins
     - equivalent

The checker refuses the same layout with ``u_port3`` moved 9.76 um east, which widens its
channel to 40 um. Six slew faults on long wires were left for the clock tree stage.
