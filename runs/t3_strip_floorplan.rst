T3: the north strip sized by the top's logic
============================================

Run record X1 showed that release 1.0's strip was tall because each partition's registers
crossed it. With the register file split into one slice per port on a shared bus (commits
ddd7975 and fbfc83a) and the top's scan chains stitched through columns (dd15c3a), we
rebuilt the top from synthesis against the partition of run S1, unchanged, and judged each
floorplan at placement and global route before routing it. The die-area goal of
7,300,000 um2 allows a strip of 58 rows (219.24 um) at the partitions' width.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Floorplan
     - What was seen
     - Cause
   * - 57 rows (215.46 um), facing registers in a region 100 um tall over the whole
       partition width, the rest free
     - placement put 300 to 1,500 cells of shared logic into the south strip, worst slack
       -5.24 ns on the broadcast enable
     - the gates that feed the facing registers may not enter the region and piled up
       along its edge, and the overflow spread through the partitions' band to the only
       other free rows
   * - the same, with each slice in a region over the rest of the strip above its
       partition
     - legalization failed, 274,312 sites short
     - the regions left the shared logic only the channels
   * - 57 rows, facing flops and the gates that feed only them and the slice in two regions
       over the whole partition width, soft blockage over the south strip
     - placement +0.23 ns, global route 23 then 62 gcell edges over, detailed route left
       1,182 violations at x = 2,250 to 2,750 um
     - 977 nets cross x = 2,600 um by the pins' spans (estimate), against 1,026 Metal3 and
       Metal5 tracks: the slices' decoding was shared by synthesis and ran to every slice,
       and the capture register spread east of the upstream pins
   * - 58 rows (219.24 um), slice borders kept in synthesis, both regions over the span
       of the partition's north pins and 40 um beyond at 62% density
     - placement +0.41 ns, global route without overflow at 25% of the resources,
       detailed route without violations; 666 nets estimated at x = 2,600 um
     - kept
   * - the same layout through the ECO rounds
     - flat clock arrival: port registers up to 0.063 ns after the facing registers at the
       fast corner (limit 0.050)
     - ``sg13g2_buf_2`` leaves in the top's tree (arrival 2.43 times from fast to slow
       against the partitions' 2.29), and the region kept the tree's last buffer 340 to
       470 um from the partition's clock pin
   * - tree of ``sg13g2_buf_4`` to ``sg13g2_buf_16``, a 40 um gap in the regions over the
       clock pin, the last tree buffer sized with the chain
     - clock arrival within 0.037 ns; sign-off hold -0.0014 ns in shift mode at the fast
       corner, ``scan_in[0]`` into port 0's ``n_value[3]``
     - the flow repairs hold with the AXI registers on ``axi_clk``; in shift they take
       ``core_clk`` through the clock mux's test input, which is later at the fast corner
   * - a fourth ECO round repairing hold in the shift mode's constraints (5 ps margin)
     - one end, one buffer; every check below passes
     - final

Results
-------

Layout of the final flow (commit 92d070a), sign-off's slack, electrical, clocks, antenna and
routing checks and our own flat checks on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R3)
     - T3
   * - die (um)
     - 4162.08 x 1942.92
     - 4162.08 x 1753.92
   * - routed nets across the centre of the strip
     - 1,030
     - 613
   * - top setup and hold at sign-off
     - +0.297 ns, +0.017 ns
     - +0.428 ns, +0.019 ns
   * - flat timing, worst setup and hold
     - +0.092 ns (``scan_out[14]``), +0.012 ns (a history memory's data pin)
     - +0.444 ns (core reset into port 1's ``cfg_latency[6]``), +0.012 ns (the same memory pin)
   * - clock arrival, worst offset of port registers from facing registers
     - 0.021 ns
     - +0.037 ns (``u_port3``, fast)
   * - partition budgets, worst setup and hold
     - +0.092 ns, +0.059 ns
     - +0.571 ns, +0.080 ns
   * - hold buffers
     - 186
     - 75
   * - antenna diodes
     - 5
     - 3

The 75 hold buffers fall in these classes:

* 71 on the upstream inputs (``up_sample``, ``up_mask``) into the capture register. The
  inputs' zero hold budget counts from the mean clock arrival, and the capture register is
  clocked after it.
* 1 on a partition's ``out_sample`` feedthrough to a ``port1_sample`` pin.
* 1 on a transfer from an AXI register into a core register (a slice's ``channel`` into
  ``cfg_gain``). The AXI root now comes 0.053 ns early at the slow corner and 0.061 ns early at
  the fast one, where release 1.0 matched at slow and was 0.12 ns early at fast.
* 2 on scan shift: a stitch from a broadcast facing register into a slice's ``n_value``, and
  ``scan_in[0]`` into port 0's ``n_value[3]``, which the shift round repaired.

The clock arrival at the partitions, in ns from the flat check:

.. code-block:: text

   partition corner   facing     port   offset  registers
   u_port0   slow      2.253    2.262   +0.009       1250
   u_port1   slow      2.303    2.317   +0.014       1250
   u_port2   slow      2.284    2.270   -0.014       1250
   u_port3   slow      2.251    2.265   +0.014       1250
   u_port0   fast      0.948    0.975   +0.027       1250
   u_port1   fast      0.968    0.981   +0.013       1250
   u_port2   fast      0.960    0.984   +0.024       1250
   u_port3   fast      0.959    0.996   +0.037       1250

The worst flat paths at the slow corner are the core reset's recovery checks at the slices'
facing registers (+0.444 ns) and a partition's scan output (+0.571 ns, ``scan_out[13]``).

What was not checked here
-------------------------

This record's layout was judged by the checks named above only. The whole sign-off of the
same layout, with DRC, LVS, IR drop and the testbench on its netlist, is run R4. The flow
is deterministic, so runs at another commit give the same layout only where the flow files
are unchanged.
