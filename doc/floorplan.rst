Liffey-ASRC floorplan, clocking and power
=========================================

The block is laid out in two levels. The partition ``asrc_port`` is hardened once and placed
four times in a row by ``asrc_top``, whose own logic fills a strip along the north edge.
This note derives the main sizes and margins. Figures taken from a run name that run in
the run records, and figures that rest on the SRAM macros' abstract views are estimates.

Partition
---------

Outline
~~~~~~~

The five macros take 350,628 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2
     - 596.48 x 118.78
     - 141,699
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2
     - 416.64 x 191.34
     - 159,440
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - 416.64 x 118.78
     - 49,488

The outline is 1.5 times as tall as wide and sized for 56% utilization, counting cells,
taps and macros over the core. With ``A_cells`` the synthesized cell area and 15% added for
the clock tree and timing repair,

``core area = (350,628 + 1.15 A_cells) / 0.56`` and ``width = sqrt(core area / 1.5)``.

The plan's estimate of 18,000 cells at about 18 um2 gave 930 x 1,395 um. The synthesized
partition has 17,831 cells, and the swap to muxed scan flops adds 16 um2 for each of its
4,476 flops, so the first outline came out at 1006.56 x 1508.22 um (run S1). The clock tree
and repair grew the scan netlist's cell area by 11% rather than 15%, which left that
layout at 54.8%. The outline was then frozen from the routed cell area:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - routed cell area (run S1)
     - 481,378 um2
   * - macros
     - 350,628 um2
   * - core at 56%
     - 1,485,725 um2
   * - core, 2073 sites by 395 rows
     - 995.04 x 1493.10 um (aspect 1.5005)
   * - die, with a 3.84 um and 3.78 um margin for the rails
     - 1002.72 x 1500.66 um

The flow still prints the derivation at every floorplan and checks the frozen outline
against it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit fe3d216, after the first whole sign-off runs called for no
further change. For release 1.1 the top's register file was split into one slice per port
on a shared bus (commit ddd7975), for the reason that run record X1 gives, and proved
equal to the frozen register file register for register. The partition's RTL is unchanged. The partition outline that goes with it is a die of 1002.72 x 1500.66 um
(1,504,738 um2) around the core of 995.04 x 1493.10 um given above. A later change to the
RTL needs a reason from a report, a review or a failing test, and is made as an ECO.

Macro placement
~~~~~~~~~~~~~~~

The macros' pins are all on one long edge, and their supply stripes are Metal4 along the
short axis. They are placed in two columns with their pin edges facing a central logic
column:

* ``u_hist0`` and ``u_hist1`` along the west edge, R90, pins facing east, 118.78 um wide and
  1,193 um tall together;
* ``u_coef_even`` and ``u_coef_odd`` along the east edge, R270, pins facing west, then
  ``u_stamp`` below them, 191.34 um wide and 1,250 um tall together.

That leaves a logic column about 680 um wide. Each column starts at the north edge with
20 um between macros. The west column sits 0.07 um and the east column 0.03 um below the
row grid. At those offsets no pair of read-data and bit-mask pins, which stand 0.51 um
apart on Metal2, straddles a horizontal track in the way that left the router with Metal2
spacing faults at every other offset we tried. Halos of 30 um on the pin edges and 10 um
elsewhere keep the pin channels free for the capture registers and the address registers,
which are placed next to the pins. Data flows from the north edge (history writer at the
north-west, coefficient loading at the north-east, ratio tracker in the centre) through the
MAC lanes between the columns to the mixer and output register at the south edge. The N/CTS
generator and the stream domain sit at the south-east next to ``u_stamp`` and the
``stream_clk`` pin.

Pins
~~~~

All partition pins but ``out_*``, ``stream_clk`` and ``stream_rst_n`` are on the north edge,
on Metal2 and Metal4, grouped by interface. About 720 north pins share a 930 um edge with
some 3,875 Metal2 and Metal4 tracks, under one pin in two tracks. The west and east edges
face the neighbouring partitions and carry no pins.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

Signals use Metal1 to Metal5. The standard-cell grid uses Metal1 rails, Metal5 straps and
TopMetal1 straps, and the supply pins are on TopMetal1. Because the macros' Metal4 stripes
run east and west once the macros are turned, every macro gets its own grid of vertical
TopMetal1 straps, at least two per supply net over each macro, joined to the stripes by via
stacks. ``check_power_grid`` is run on every supply net at each floorplan.

Top level
---------

The four partitions sit in a row with 30 um channels between them, above a 30 um strip that
carries the port pins and below a north strip that holds all of the top's logic. The
channels, the south strip and the side margins are 30.24 um, 30 um rounded up to whole sites
and rows, so the partitions set the die's width at 4162.08 um. The north strip's height is
the one size that the top chooses.

North strip
~~~~~~~~~~~

The strip's height follows from the top's cell area and from the wires that run along it.
Synthesis gives 259,319 um2 of cells, and the swap to scan flops adds 64,208 um2. With 15%
for the tree and repairs that is 372,057 um2, which fills a strip 4154.40 um wide at 41%
density when it is 219.24 um (58 rows) tall. The die is then 4162.08 x 1753.92 um
(7,299,955 um2), inside the goal of 7,300,000 um2, which leaves no further row.

Release 1.5's clock gates take some 2,100 enable muxes out of the strip. Its cells then come
to 357,179 um2 with the scan flops and the allowance, which would fit two rows fewer. The
height is frozen at 219.24 um instead (``frozen_strip_height`` in the top's setup), so that
the outline and the pins that the integration notes hand off stay as they are, and the strip
is 39% full.

The horizontal layers over the strip are Metal3 and Metal5, with 522 tracks each at a pitch
of 0.42 um, 1,044 in all, and Metal1 where the cells leave it free. TopMetal1 runs north and
south, and TopMetal2 carries only power. Metal1 to Metal5 are blocked over the partitions,
so that no top wire passes through a gap in their obstructions, and every wire between the
slices must stay in the strip.

Release 1.0 had a strip of 408.24 um for 22% density, because each partition's registers
crossed it (run record X1). The register file now gives each partition a slice of its own
above it, reached over one shared bus, and the top's scan chains run through 40 um columns.
The nets across the strip, counted on the routed layouts (run records X1 and T3), are:

.. list-table::
   :header-rows: 1

   * - Cut
     - Release 1.0
     - Release 1.1
     - Share of the 1,044 tracks
   * - channel 0|1
     - 835
     - 460
     - 44%
   * - centre, channel 1|2
     - 1,030
     - 613
     - 59%
   * - channel 2|3
     - 854
     - 437
     - 42%

About 420 of the nets at the centre are the shared buses, which cross once: the 232-bit
broadcast and its valid, the time base, the register bus and its read-back chains, and the
BIST bus. Most of the rest run from the upstream pins to the capture register. The busiest
line lies in the east slice next to the centre (759 nets at x = 2600 um, 73%), where the
slice's own wiring adds to the buses that pass it. Global routing found no overflow at 25%
of the resources, and detailed routing closed without violations.

Regions
~~~~~~~

Each partition's share of the top is held in two placement regions directly above it,
over the span of its north pins and 40 um beyond (127.58 to 833.38 um of the partition):

* next to the partition, its 625 facing registers, the flops that drive its inputs or take
  its outputs (43,092 um2, 113.40 um tall);
* above them, the 232 gates that feed only those flops and the partition's slice of the
  register file (26,566 um2, 71.82 um tall).

Both are sized for 62% density with the 15% allowance. Every facing register then stands
within 114 um of the partition's north edge, and the strip over the channels, about 360 um
wide, takes the shared logic and the wires that pass the slices. The capture register, the
time base and the BIST controller sit at the centre under the upstream pins, and the
register file's decoder west of it under the AXI pins. The placer keeps other cells out
of a region, and without the second region the gates that feed the facing registers piled
up along the first one's edge. A soft blockage over the south strip keeps global placement
to the north strip, where the placer had spread shared logic into the south strip.

Port pins are on the south edge in port order, each group under its own partition, and the
test pins are on the west edge. The top routes signals up to TopMetal1 and uses TopMetal2
only for power, which joins each partition's TopMetal1 supply pins.

Clocking
--------

Each level builds its own core clock tree. The partition's timing views carry its clock
insertion delay, and the top's tree is balanced to it, so that each facing register at the
top and the partition's port registers see the same mean clock arrival. Beside each
Liberty view the partition writes the mean arrival of its 625 port registers behind its
``core_clk`` pin (1.374 ns slow, 0.599 ns fast, on the sign-off extraction).

The tree builder balances on placement estimates, and once routed the top's long tree
comes out later than the short branches to the partition pins. A chain of one to three
buffers ahead of each partition's clock pin makes up the difference. It is sized at the
tree on estimates, then twice on the routed layout's sign-off extraction, to the least
offset over the slow and fast corners, and the tree's last buffer, which drives the chain
alone, is sized with it for steps finer than a stage. The stage that drives the pin is
always a ``sg13g2_buf_16``, since the partition's latency is taken at a sharp edge. The
chain and that last buffer stand in a 40 um gap that both regions leave over the
partition's clock pin.

The two corners can only be met together where the top's path grows from fast to slow as
the partition's does (2.29 times). The top's tree is therefore built of the partition's own
buffer sizes, ``sg13g2_buf_4`` to ``sg13g2_buf_16``. With the weaker ``sg13g2_buf_2``
leaves that the builder chose by itself, the facing registers' arrival grew 2.43 times, and
a chain reached round the side of a region over 340 to 470 um of wire added 0.05 to 0.07 ns
more at the fast corner than at the slow one.

The tree builder balances the AXI registers with the core registers from the AXI clock mux's
test input, which the core tree drives. ``axi_clk`` reaches the mux's functional input
through a copy of the tree's path from the ``core_clk`` pin to that test input: the same
buffers in the same order, each placed one row above its counterpart, so that each stage
drives about as much wire as the tree's. The two roots start from different pins, so the
copy can still be off once routed: with the spare cells placed, the tree's path became
``sg13g2_buf_8``, ``sg13g2_buf_16``, ``sg13g2_buf_4``, ``sg13g2_buf_4``, and its copy came
0.111 ns (slow) and 0.043 ns (fast) early on the first extraction. The first clock balance
round therefore sizes the copy's last stage and adds buffers in front of the mux while the
worse corner improves, and the second, on the new extraction, only sizes the stages that
stand. On the sign-off extraction of run R8 the functional input comes 0.012 ns (slow) and
0.015 ns (fast) after the test input (run T4 had 0.002 and 0.015 ns before it, without
spares or trim).

Up to release 1.2 the functional input had a chain of ``sg13g2_buf_4`` next to the mux,
sized on placement estimates. Its delay was cell delay alone, which grew 2.40 times from fast
to slow, where the tree's path with its long wires grew 2.33 times. The estimates give a
wire the same RC at both corners and showed the chain 0.053 ns (slow) and 0.061 ns (fast)
early, while the sign-off extraction put it 0.072 ns and 0.039 ns early.

In scan shift the AXI registers take ``core_clk`` through the mux's test input, so a last ECO
round repairs hold in the shift mode's constraints.

The stream clocks
enter each partition on its south edge and clock only that partition's stream domain. The
AXI clock has its own pin and its own small tree at the top, in phase with the core clock.

Budgets
-------

The top's port budgets are the specification's: upstream 3.9 ns both ways, port buses
4.3 ns both ways, AXI 6.9 ns both ways against ``axi_clk`` and test pins 3.0 ns, all from
the mean clock arrival at the registers.

The partition's budgets hold in every one of its four positions, because the facing
register at the top sits directly above each partition:

* north inputs and outputs: 45% of the period (3.906 ns), which leaves the other 55% for the
  facing register's clock-to-output, the strip routing and setup at the partition's input
  register;
* north inputs also carry a hold budget, so that a fast path from the facing register
  cannot race the partition's later clock;
* ``out_*`` and ``out_ready``: 4.6 ns, the top's 4.3 ns plus the 30 um from the partition
  edge to the top's pins.

IR drop
-------

The limit of 3% per rail is split as 1.5% inside the partition and 1.5% in the top's grid to
the partition pins, because the two drops add.

Derivative layout
-----------------

``asrc_top_2x2`` is a second layout of the same top for a slot about 2.1 mm wide. It places
the released partition, unchanged, in two columns of two. ``u_port0`` and ``u_port1`` form
the south row in R0, and ``u_port2`` and ``u_port3`` the north row, mirrored about the x
axis (MX), so that both rows turn their north pins to the strip between them, which holds
every cell of the top. Ports 0 and 1 leave on the die's south edge under their partitions,
ports 2 and 3 on its north edge over theirs, each in the partition's pin order, and every
other pin stands on the west edge beside the strip, on Metal3 and Metal5. The east edge has
no pins. The scripts that differ from the row layout's are in ``flow/asrc_top_2x2``: setup,
floorplan, pins and power grid. Placement, clock tree, routing, the ECO rounds and the
views are the row layout's scripts, which take the level's setup and find each partition's
pin side from its orientation.

.. image:: images/asrc_top_2x2_routed.png
   :alt: Routed derivative layout asrc_top_2x2

The routed derivative (2096.16 x 3481.38 um, layout D11 of run record T6): the mirrored north
row above the strip, the south row below it, the port pins on the north and south edges and
every other pin on the west edge. The picture comes from ``make picture-final-top-2x2``,
reduced to 1,200 pixels high.

Outline
~~~~~~~

The side margins, the channel between the columns and the two pin strips are 30.24 um, as
in the row layout, so the die is 2 x 1002.72 + 3 x 30.24 = 2096.16 um wide and the channel
stays within the 35 um of the specification. The strip takes the top's cells: 357,837 um2
with the scan flops and 15% for the tree and repairs fill 2088.48 um of strip at 41% when
it is 111 rows (419.58 um) tall. The die is then 2096.16 x 3481.38 um (7,297,530 um2),
and the die-area goal of 7,300,000 um2 leaves no further row (design review F3).

The derivative gives up four rules that the row layout meets: the four partitions in a
row, the upstream input and AXI on the north edge, every port on the south edge, and
partitions at most 35 um apart. Its rows stand 419.58 um apart across the strip, because
that strip holds the top's logic, and with the partitions in two rows the upstream, AXI and
test pins can only reach the strip from its west end. The channel between the columns is
30.24 um. The row layout keeps every one of these rules.

Regions
~~~~~~~

Each partition's facing registers and slice stand on its own side of the strip over the span
of its north pins and 40 um beyond (127.58 to 833.38 um of the partition), at 62% density as
in the row layout: for the south row the facing registers from the row's edge up
113.40 um and the slice 64.26 um above them, for the north row mirrored below it. The two
sides take 355.32 um and leave a band of 64.26 um in the middle. Two more regions hold the
shared registers:

* west logic, 3.84 to 155.04 um across the whole strip: the capture register and the
  register file's decoder, 974 cells and 34,114 um2, beside their 389 pins, so that no pin
  net crosses the west column;
* centre logic, 863.62 to 1190.78 um by 52.92 um at the strip's middle, between the two
  columns' regions: the reset synchronizers, the time base and the BIST controller, 378 cells,
  at equal distance from the four partitions.

Each pin strip is a region that the port buffers join, so that no other cell is legalized
there. Each of the two reset nets gets a ``sg13g2_buf_16`` for each cluster of about 200
registers before placement, 14 for the core reset and 6 for the AXI reset. Every net that
then still drives 100 or more reset pins, each of those 20 trunks' nets among them, gets a
``sg13g2_buf_8`` for each cluster of about 16 registers, 249 in all, so that repair is left
no large reset net to buffer. Run records T5 and T6 give the attempts that led to these.

Routed cuts
~~~~~~~~~~~

The strip has 999 tracks each on Metal3 and Metal5 over its height, 1,998 in all. The routed
nets across it (run record T6, layout D11):

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
     - Share of the 1,998 tracks
   * - west logic's east edge, x = 160 um
     - 1,541
     - 77%
   * - west column, x = 450 um
     - 1,108
     - 55%
   * - channel, x = 1048 um
     - 713
     - 36%
   * - east column, x = 1600 um
     - 691
     - 35%

The cut at the west logic's edge carries the 600 upstream and AXI pin nets, which reach the
port buffers just east of the region, and the broadcast and register buses that leave it.
Global routing found no overflow at 21% of the resources, and detailed routing closed
without violations.

Power
~~~~~

The grid is the row layout's: Metal1 rails, TopMetal1 straps every 75.60 um, and TopMetal2
pairs (4 um straps 6 um apart) across the whole die as the supply pins, joined to each
partition's TopMetal1 supply pins by vias. The row layout's pitch of 50.40 um would leave
the north pin strip without a whole pair (design review F1), so the derivative derives its
own: the 3,447.36 um between the middles of the two pin strips in 68 steps gives a pitch of
50.70 um, with pair 0 at 10.01 to 24.01 um in the south pin strip and pair 68 at 3457.61 to
3471.61 um in the north one.

Clock
~~~~~

``core_clk`` enters on the west edge, and the tree's first branch stands by the centre region
at the centroid of the core registers. Each partition's clock delay chain stands on the
strip's side of its clock pin, below the pin for the mirrored north row, and is sized as in
the row layout. The AXI root copies the tree's path from the ``core_clk`` pin as in the row
layout.
