T5: first placements and routes of the derivative layout
=========================================================

The derivative layout ``asrc_top_2x2`` puts the released partition in two rows of two, the
north row mirrored, with all of the top's logic in a strip between the rows. We laid it out
from the row layout's netlist and the partition of run R10, unchanged, with the floorplan of
the issue for release 1.6 and design review F1 to F5, and judged each attempt at placement
and global route before routing it. Every attempt has the same outline: 2096.16 x
3481.38 um (7,297,530 um2), a strip of 111 rows (419.58 um), a 30.24 um channel between the
columns and 30.24 um pin strips. All runs used 8 threads.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan and flow
     - What was seen
     - Cause and what changed
   * - D1 (e35663d)
     - capture register and decoder in a region at the strip's west end, everything else
       of the shared logic free
     - placement +1.73 ns; global route without overflow, tightest area 125% of what
       detailed routing can fill at (158, 1713) um; detailed route without violations;
       recovery of the core reset -2.82 ns at the capture register and of the AXI reset
       -1.08 ns, which the ECO's setup repair left (-3.54 ns, 78 ends)
     - the reset synchronizers stood by the west pins, and the core reset reached its far
       registers through 56 buffers: the synchronizers, the time base and the BIST
       controller go to a region between the columns
   * - D2
     - that region over the whole channel column, 327 x 420 um
     - placement -2.82 ns (recovery); 14 repair buffers of the reset tree legalized into
       the north pin strip, 1.7 mm from their loads
     - the region took the channel column from the buffers that stand outside every
       region: it is sized to its cells, and each pin strip becomes a region that its port
       buffers join
   * - D3 (117ee76)
     - centre region 327 x 53 um at the strip's middle, pin-strip regions
     - placement +1.71 ns, recovery +2.57 ns, no stray cell in a pin strip; global route
       without overflow, tightest area 130% at (144, 1728) um; detailed route left 520
       shorts and spacing faults in 300 x 150 um beside the west logic, and extraction
       stopped on 413 faults
     - the west end takes every pin net and the buses that leave the west logic; placement
       becomes routability-driven, and partition-pin diodes go in at the first routed
       antenna check (run record X3)
   * - D4 (no commit of its own; its settings are in 984c64e)
     - the same, routability-driven placement
     - placement +1.21 ns; global route tightest area 128%, 0.7% of the die over 100%;
       detailed route without violations or antenna faults; recovery -2.37 ns once
       extracted, and the ECO's setup repair changed nothing (-2.82 ns, 86 ends)
     - the core reset reached the capture register through 65 buffers in a chain that
       runs back and forth between x = 150 and 450 um: repair had buffered the reset's
       fan-out tree along its long wires at every stage
   * - D5 (984c64e)
     - before placement each reset net with 400 or more reset pins gets a
       ``sg13g2_buf_16`` for each cluster of about 200 registers (k-means on the scan
       stage's placement): 14 clusters of the core reset's 2,706 pins and 6 of the AXI
       reset's 1,094
     - recovery +3.01 ns placed, +2.46 ns on global routes and +0.88 ns routed; setup
       +0.54 ns routed; no router or antenna violation; ECO hold repair to +0.021 ns
       (func) and +0.007 ns (shift) in the flow's estimate; partition clock offsets within
       0.044 ns after balancing
     - kept; its sign-off run is below
   * - D5, sign-off
     - ``signoff run`` of D5 in full
     - every check passed but slack: shift hold -0.018 ns at the fast corner,
       ``s_axi_wstrb[0]`` into ``u_regs.write_strobe[0]``, where the flow's shift round had
       estimated +0.007 ns
     - the shift round repairs hold to 0.040 ns (``shift_hold_margin``) for the derivative
   * - D6
     - the TopMetal2 pairs centred in their pin strips (the strap offset counts to a strap's
       centre, which had put each pair 2 um low), commit ce7dc29
     - stopped in routing, for D7
     - -
   * - D7 (6bd9fed)
     - D6 with the shift hold margin
     - sign-off's slack run: setup +0.354 ns, hold +0.004 ns; own clock-arrival check:
       ``u_port2``'s port registers +0.056 ns after its facing registers at the fast corner
       and +0.003 ns at the slow one (limit 0.050 ns)
     - the chain's stages were sized one at a time, and the step wanted, about 0.018 ns at
       fast, lay between their sizes: the derivative chooses its stages' sizes from every
       choice (``clock_delay_search all``)
   * - D8 (25cfa7f)
     - D7 with the chain sizes searched in full
     - the flow's offsets after balancing -0.044 to +0.043 ns over the four partitions at
       slow and fast; the same placement and routes as D7 elsewhere
     - the layout of release 1.6; its sign-off is in the release record

Global routing
--------------

Global routing of D4 used 21.3% of the resources with no overflow (D5: the same share, its
tightest area 128% at (144.0, 1713.6) um). The tightest area is at the west logic's east
edge, where the pin nets and the buses leave the capture register and the decoder:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          342563         56205           16.41%             0 /  0 /  0
   Metal3          406535        106953           26.31%             0 /  0 /  0
   Metal4          391833         73628           18.79%             0 /  0 /  0
   Metal5          398304        125930           31.62%             0 /  0 /  0
   Total          1778654        378045           21.25%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (230.4, 1728.0) (259.2, 1756.8) um: 128% of what detailed
   routing can fill; 0.7% of the die is above 100%.

Cuts across the strip
---------------------

Routed nets of D8, the release's layout, that cross vertical lines through the strip (``scripts/cross_section.py``
with ``--strip 1530.90,1950.48``), against the 1,998 horizontal tracks of Metal3 and Metal5
over the strip's height:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
     - Share of 1,998 tracks
     - Upstream and AXI pin nets
   * - x = 160 um, east edge of the west logic
     - 1,673
     - 84%
     - 592
   * - x = 450 um, middle of the west column
     - 1,144
     - 57%
     - 0
   * - x = 860 um, east edge of the west column's regions
     - 871
     - 44%
     - 0
   * - x = 1048 um, centre of the channel
     - 711
     - 36%
     - 0
   * - x = 1240 um, west edge of the east column's regions
     - 803
     - 40%
     - 0
   * - x = 1600 um, middle of the east column
     - 684
     - 34%
     - 0

Design review F3 estimated about 1,470 nets through the west column with the shared logic
at the centre. With the capture register and the decoder beside their pins, no pin net
crosses the west column, and the column carries 1,144 nets. The cut at x = 160 um lies
inside the port buffers of the west pins, which stand just east of the west logic.

Clock
-----

``core_clk`` enters on the west edge. In D8 the pin drives one ``sg13g2_buf_8`` at (190.6,
1727.5) um, and the tree's first branch, a ``sg13g2_buf_16``, stands at (864.0, 1795.5) um
beside the centre region, at the centroid of the core registers, 185 um west of the strip's
centre. Each partition's clock pin has a chain of four stages on the strip's side of the
pin, the first a ``sg13g2_buf_16``, below the pin for the mirrored north row:

.. code-block:: text

   CLOCK DELAY u_port0: 4 stages (sg13g2_buf_16, sg13g2_buf_1, sg13g2_buf_2, sg13g2_buf_8), worst offset 0.042 ns
   CLOCK DELAY u_port1: 4 stages (sg13g2_buf_16, sg13g2_buf_1, sg13g2_buf_2, sg13g2_buf_8), worst offset 0.038 ns
   CLOCK DELAY u_port2: 4 stages (sg13g2_buf_16, sg13g2_buf_4, sg13g2_buf_1, sg13g2_buf_8), worst offset 0.043 ns
   CLOCK DELAY u_port3: 4 stages (sg13g2_buf_16, sg13g2_buf_1, sg13g2_buf_2, sg13g2_buf_8), worst offset 0.034 ns
   AXI ROOT trimmed: sg13g2_buf_8, sg13g2_buf_16, sg13g2_buf_16, sg13g2_buf_2, worst offset 0.041 ns

The top's tree grows 2.42 times from fast to slow up to the facing registers, the
partition's path 2.30 times, so the port registers come about 0.04 ns early at slow and
late at fast whatever the chain, as in the row layout.

What was not checked here
-------------------------

The figures above are the flow's own. Sign-off and the own checks on the derivative are in
the release record. D1 to D4 were not signed off.
