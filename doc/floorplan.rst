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
further change. The partition outline that goes with it is a die of 1002.72 x 1500.66 um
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
carries the port pins and below a north strip that holds all of the top's logic. The plan
gave that strip about 220 um, at 40% density. At that height global routing failed: about
2,550 nets cross the centre of the strip (the 232-bit broadcast four times over, the
register file's configuration slices and the BIST bus) over some 1,700 tracks. The strip
is therefore sized for 22% density and is 408 um tall, and Metal1 to Metal5 are blocked
over the partitions so that no top wire passes through a gap in their obstructions. The channels, the south strip and the side margins are 30.24 um, 30 um rounded up to
whole sites and rows. With 1002.72 um partitions the die is 4162.08 x 1942.92 um
(8.09 mm2). In the north strip the
capture register and the time base sit at the centre near the upstream pins, the register
file and BIST controller west of centre, and each partition's facing registers and its
slice of configuration registers directly above it. The 232-bit broadcast runs east and
west along the strip. Port pins are on the south edge in port order, each group under its
own partition, and the test pins are on the west edge.

The top routes signals up to TopMetal1 and uses TopMetal2 only for power, which joins each
partition's TopMetal1 supply pins.

The facing registers of each partition are held in a placement region in the lower quarter
of the strip directly above it, so every register that drives a partition input or takes a
partition output stands within about 100 um of the partition's north edge.

Clocking
--------

Each level builds its own core clock tree. The partition's timing views carry its clock
insertion delay, and the top's tree is balanced to it, so that each facing register at the
top and the partition's port registers see the same mean clock arrival. Beside each
Liberty view the partition writes the mean arrival of its 625 port registers behind its
``core_clk`` pin (1.374 ns slow, 0.599 ns fast, on the sign-off extraction).

The tree builder balances on placement estimates, and once routed the top's long tree
comes out 0.2 to 0.3 ns later than the short branches to the partition pins. A chain of one
or two buffers ahead of each partition's clock pin makes up the difference. It is sized at
the tree on estimates, then twice on the routed layout's sign-off extraction, to the least
offset over the slow and fast corners. The stage that drives the pin is always a
``sg13g2_buf_16``, since the partition's latency is taken at a sharp edge. The chain's
cells sit in the partition's facing region, just above its pin.

The AXI root has a chain of ``sg13g2_buf_4`` ahead of the clock mux, sized in the same way
against the mux's test input, which the tree builder balances with the core registers.
Buffers gain more delay from fast to slow than the tree does, so the AXI registers come
about 0.12 ns early at the fast corner when they match at the slow one. The transfers from
the AXI registers into the core registers take a few hold buffers for it.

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
