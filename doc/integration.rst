Integration notes
=================

``asrc_top`` is handed to chip integration as a hard block with its own power grid on
TopMetal2, signals up to TopMetal1, and every pin on its north, south and west edges. This
note lists what is handed over, how each view is built, and what the integrator must
provide around the block.

Views
-----

Every view is rebuilt from the repository by make, and ``make handoff`` gathers them for
both levels under ``build/handoff/asrc_port/`` and ``build/handoff/asrc_top/``, each with a
``MANIFEST.txt`` that gives every file's size and sha256. Release 1.7 hands over each
level's own layout, made by the targets below from the release's RTL and scripts: new
layouts of both tops, and the partition of release 1.5, which rebuilds bit for bit. The files are copies, so a later rebuild of a level leaves the package as its
manifest lists it. Nothing below is committed except the pin order.

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File under ``build/handoff/``
     - Produced by
   * - GDS, filled and merged
     - ``gds-port``, ``gds-top``
     - ``asrc_port/asrc_port.gds``, ``asrc_top/asrc_top.gds``
     - The layout tool's routed layout with its fill cells, merged in KLayout with the kit's
       cell layouts and the memories' (partition) or with the partition's merged GDS (top)
   * - LEF abstract
     - ``views-port``, ``views-top``
     - ``asrc_port/asrc_port.lef``, ``asrc_top/asrc_top.lef``
     - The layout tool's abstract writer, from the final database
   * - Liberty at the slow, typical and fast corners
     - ``views-port``, ``views-top``
     - ``asrc_port/asrc_port_<corner>.lib``, ``asrc_top/asrc_top_<corner>.lib``
     - The layout tool's timing-model writer, on the final database and that corner's SPEF
   * - Mean clock arrival at the partition's port registers, one file per corner
     - ``views-port``
     - ``asrc_port/asrc_port_<corner>.latency``
     - The layout tool's timer, in the session that writes the corner's Liberty, which holds
       only the earliest and latest internal arrival
   * - Final netlist
     - ``finish-port``, ``finish-top``
     - ``asrc_port/asrc_port.v``, ``asrc_top/asrc_top.v``
     - The layout tool's last stage, from the filled database without the fill cells; the
       top instantiates the partition as ``asrc_port``
   * - SPEF at the slow, typical and fast RC corners
     - ``views-port``, ``views-top``
     - ``asrc_port/asrc_port_<corner>.spef``, ``asrc_top/asrc_top_<corner>.spef``
     - OpenROAD's extraction of the final DEF with the kit's rules, as sign-off extracts it
   * - SDC of each sign-off mode (``func``, ``bist``, ``shift``) at the slow, typical and
       fast corners
     - ``handoff``
     - ``asrc_port/asrc_port_<mode>_<corner>.sdc``, ``asrc_top/asrc_top_<mode>_<corner>.sdc``
     - The layout tool's SDC writer, after reading the committed constraints in that mode on
       the final database with the libraries and SPEF of that corner
       (``scripts/mode_sdc.tcl``); read back at the same corner in a fresh OpenSTA session by
       ``handoff-check``
   * - Manifest
     - ``handoff``
     - ``asrc_port/MANIFEST.txt``, ``asrc_top/MANIFEST.txt``
     - make, with each file's size and sha256
   * - Pin order
     - ``pin-order-check``
     - none; committed as ``doc/pins/asrc_port.csv`` and ``doc/pins/asrc_top.csv``
     - The committed lists. Each level's floorplan places every pin as its list has it and
       stops on a pin that the list lacks. ``make pin-order`` writes the lists anew from the
       routed DEF, only for a release that moves a pin.

The SPEF files are the sign-off extraction at each RC corner: the capacitance is 1.12, 1 and
0.88 times the kit's nominal rules at the slow, typical and fast corners, and the resistance
is nominal at all three. The three files differ only in their ``*C_UNIT`` line, so a reader
must honour that line's multiplier.

Every Liberty view is written in a session with only its corner loaded, from the constraints
in the layout flow's mode and without the driving cells that name the slow library. With
several corners loaded the fast view would take the slow clock-to-output and hide hold misses
above the block.

Each SDC holds the constraints of one mode at one corner as the timer read them: every clock
propagated, and every port budget counted from the register nearest that corner's mean clock
arrival, named as its reference pin. A corner must be timed with its own SDC. A ``set_units``
line ahead of the constraints names the units of their numbers, ns and pF.

Up to release 1.2 there was one SDC a mode, whose reference register was chosen at the slow
corner and lay off the mean at the other corners. The offsets of the reference registers from
their corner's mean clock arrival, over both levels, every mode and every clock, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - One SDC a mode, release 1.2 layout
     - One SDC a mode and corner, run R8
   * - slow
     - 0.0 to 0.2 ps
     - 0.0 to 0.1 ps
   * - typical
     - 2.3 to 6.9 ps
     - 0.0 to 0.1 ps
   * - fast
     - 1.8 to 14.0 ps
     - 0.0 ps

The largest offsets left, 0.1 ps, are those of ``axi_clk`` at the top, where no register lies
nearer the mean. The hand-off log prints each reference pin with its
offset (``REFERENCE`` lines).

The memories' views are the kit's. Figures that rest on them (the read time of the
coefficient memories, hold at the memory pins, the memories' power) are estimates.

The derivative layout is handed over under the cell name ``asrc_top_2x2``, in
``build/handoff/asrc_top_2x2/``, which ``make handoff`` fills beside the other two folders.
The name is the GDS top cell, the LEF macro, the Liberty cell (in the libraries
``asrc_top_2x2_slow``, ``_typ`` and ``_fast``), the netlist module, the SPEF ``*DESIGN`` and
the SDC's ``current_design``. The folder holds:

* ``asrc_top_2x2.gds``, ``asrc_top_2x2.lef`` and ``asrc_top_2x2.v``
* ``asrc_top_2x2_<corner>.lib`` and ``asrc_top_2x2_<corner>.spef`` for the slow, typical and
  fast corners
* ``asrc_top_2x2_<mode>_<corner>.sdc`` for func, bist and shift at each corner
* ``MANIFEST.txt``

The layout and its sign-off keep the module name ``asrc_top``. Only the copies in the
package are renamed, and the read-back of ``make handoff`` checks them under the new name.

Outline and pins
----------------

Release 1.1 is 4162.08 x 1753.92 um (7,299,955 um2), where release 1.0 was 4162.08 x
1942.92 um. The partitions, the south edge and the west edge stand where they stood, and
the north edge lies 189.00 um further south. The pins are on Metal2 and Metal4 on the north
and south edges and on Metal3 on the west edge:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
   * - clocks, resets and the upstream input (``up_*``)
     - north, y = 1753.92
     - x = 1768.88 to 2393.20
   * - AXI4-Lite (``s_axi_*``)
     - north, y = 1753.92
     - x = 1144.57 to 1768.88
   * - port N (``portN_*``, ``streamN_*``)
     - south, under partition N
     - x = 30.24 + 1032.96 N to 1032.96 + 1032.96 N
   * - test (``scan_*``, ``test_mode``, ``bist_*``)
     - west
     - y = 1530.90 to 1753.92

The north and west pins moved with the edge, the south pins did not. The committed pin
order gives each pin's place and layer. Releases 1.2 to 1.5 keep the outline, every pin and
the pin order of release 1.1.

Clocks and budgets
------------------

The integrator provides ``core_clk`` at 115.2 MHz and ``axi_clk`` at exactly half of it
with rising edges aligned. The block's timing assumes that alignment: transfers between the
two clocks are fully timed and have no synchronizer. The four stream clocks are independent
and may stop while a port's sink is unplugged, as long as the port's stream reset is held.

The block's port budgets are the specification's, counted from the mean clock arrival at
the block's registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``up_*``
     - ``core_clk``
     - 3.9 ns
     - 3.9 ns
   * - ``portN_*``
     - ``core_clk``
     - 4.3 ns
     - 4.3 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 6.9 ns
     - 6.9 ns
   * - test pins and the rest
     - ``core_clk``
     - 3.0 ns
     - 3.0 ns

Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded by 20 fF. The
resets are asynchronous inputs bounded by 8.68 ns. ``core_rst_n`` must stay low for at least
4 core cycles. The top and each partition sample it in synchronizers of their own, and a
shorter pulse can reset some levels and not others, which breaks the broadcast credit count
and can leave a BIST run waiting for credits for good.

Inside the block the partition's north interfaces take 45% of the period both ways, and its
south interfaces 4.6 ns, as the floorplan note derives. These budgets hold in all four
positions, because every facing register at the top sits directly above its partition.

Clocks and resets at the boundary
---------------------------------

Each level has its own core clock tree, and the top's tree is balanced to the partition's
insertion delay (Liffey-ASRC floorplan, clocking and power, section Clocking). Timing on
sign-off's extraction of the final layouts gives these mean clock arrivals, in ns from each
level's clock pin:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock, registers
     - Slow
     - Fast
   * - ``asrc_port``
     - ``core_clk``, every register
     - 1.470
     - 0.635
   * - ``asrc_port``
     - ``core_clk``, port registers, as the timing views carry it
     - 1.359
     - 0.595
   * - ``asrc_port``
     - ``stream_clk``, every register
     - 1.003
     - 0.414
   * - ``asrc_top``
     - ``core_clk``, the top's own registers
     - 2.458
     - 1.032
   * - ``asrc_top``
     - ``axi_clk``, AXI slave and register file
     - 2.419
     - 0.981

The partition's figures are those of release 1.5's layout (run R10), which releases 1.6 and
1.7 place unchanged. The top's are those of release 1.7's row layout (run R12), taken in
flat timing on sign-off's extraction, and leave out the partitions' registers and the spare
cells. Timed flat, ``core_clk`` must reach each partition's port
registers and the top's facing registers above it within 0.050 ns of each other at both
corners. The own clock-arrival check found them within 0.032 ns (Liffey-ASRC checks beyond
sign-off, section Last results). Each stream clock gets one buffer at the top on its way to its
partition.

``axi_clk`` must arrive at its pin as ``core_clk`` divided by 2, each rising edge aligned
with a rising edge of ``core_clk`` at the ``core_clk`` pin. The constraints generate it from
the ``core_clk`` pin with no offset, so the paths between the two domains are timed with the
pins aligned, and skew between the two pins in the chip is taken from their slack. Inside
the top, ``axi_clk`` passes the AXI clock mux. The tree builder balances the AXI registers
from the mux's test input, which carries ``core_clk``, and the functional input gets a copy
of the tree's path to the test input, with the same buffers and about the same wires, so
that both inputs stay close at both corners (Liffey-ASRC floorplan, clocking and power,
section Clocking). The clock balance rounds then trim that copy on extracted wires. In the
row layout of release 1.7 (run R12) the AXI registers are clocked 0.039 ns (slow) and
0.051 ns (fast) earlier than the top's core registers on average, and the own clock-arrival
check finds the mux's two inputs within 0.002 ns of each other. In shift mode the AXI domain runs on ``core_clk``
and ``axi_clk`` is unused.

Each reset may be asserted alone while the other domains run. What it does is specified in
the Liffey-ASRC specification, section Resets, and the Liffey-ASRC interface, section
Conflicts:

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized
     - Cleared
     - Seen at the ports
   * - ``core_rst_n``
     - asserted and released on ``core_clk``, in each level
     - every core-domain register of both levels, the BIST controller and its flags, but
       not the memories, the register file or each port's rate
     - ``up_ready`` low from the second core edge that samples ``core_rst_n`` low, rising at
       the earliest at the third core edge that samples it high, every ``portN_valid`` low,
       no new AXI transfer accepted and one already accepted completed; a coefficient
       write that got OKAY is written, if need be again after the reset
   * - ``axi_rst_n``
     - asserted and released on ``axi_clk``
     - the AXI slave and the register file, so ``PORT_ENABLE`` is 0 and every port stops
       after its filter pass in flight
     - no AXI handshake or response, and a transfer in flight is lost; after one that met a
       core reset, software loads the coefficient it was writing again
   * - ``streamN_rst_n``
     - asserted at once, released on ``streamN_clk``
     - port N's stream domain, and its CTS fill count, remainder and value in the core
       domain
     - no new frame on port N until the first sample instant after the release, a frame
       already waiting kept, and no false sample instant

The test pins are held as follows in each mode that the constraints time:

.. list-table::
   :header-rows: 1

   * - Pins
     - func
     - bist
     - shift
   * - ``test_mode``
     - 0
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 1
   * - ``core_rst_n``, ``axi_rst_n``, ``stream0_rst_n`` to ``stream3_rst_n``
     - in use
     - in use
     - 1
   * - ``stream0_clk`` to ``stream3_clk``
     - running
     - running
     - 0
   * - ``core_clk`` period
     - 8.680 ns
     - 8.680 ns
     - 40 ns

In bist mode the BIST enable comes from the controller's own register, which a run started
from ``bist_start`` or ``BIST_CTRL`` sets, and no pin differs from func. With ``test_mode``
at 1 every reset synchronizer passes its pin straight through.

Power
-----

The top's TopMetal2 straps are its supply pins (VDD, VSS). The memories' array supply is
joined to VDD inside the partition. The static IR drop was measured with the block fed over
all of its TopMetal2 straps, so the chip grid must reach every strap. The block uses half of
the 3% per rail, and the other half belongs to the partition.

The power of each level comes from sign-off's power check at the typical corner, with the
activity of the testbench's ``workload`` run on the final netlist (four ports at 192 kHz,
983 us), simulated without cell delays, so glitch power is left out. The top counts each
partition at the figure of the partition's own run. The memories' share rests on the kit's
SRAM views and is an estimate, and so is every total that holds it. Release 1.5 gates the
clocks of both levels (Liffey-ASRC specification, section Clock gating). The figures of
release 1.4 (run R9), release 1.5 (the record runs of run R10) and release 1.7's row layout
(run R12) are, in mW, and the partition of release 1.7 is release 1.5's:

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Total
     - Sequential
     - Clock tree
     - Combinational
     - Memories or partitions
   * - ``asrc_port``, each
     - 1.4
     - 18.75
     - 11.36
     - 5.59
     - 0.95
     - 0.85 (five memories)
   * - ``asrc_port``, each
     - 1.5
     - 7.93
     - 3.94
     - 2.22
     - 0.92
     - 0.85 (five memories)
   * - ``asrc_top`` with its partitions
     - 1.4
     - 97.41
     - 15.08
     - 7.18
     - 0.16
     - 75.00 (four partitions)
   * - ``asrc_top`` with its partitions
     - 1.5
     - 36.53
     - 2.09
     - 2.57
     - 0.13
     - 31.73 (four partitions)
   * - ``asrc_top`` with its partitions
     - 1.7
     - 36.76
     - 2.13
     - 2.77
     - 0.13
     - 31.73 (four partitions)

The top's own share, its total less the four partitions, is 5.03 mW in release 1.7's row
layout and 4.60 mW in its derivative, against 4.80 mW in release 1.5 and 22.41 mW in
release 1.4. Leakage is under 0.01 mW at each level and is counted in the classes. The
workload runs three of the stream clocks at 20 to 54 ns, slower than the 13.333 ns at which
the func mode signs them off, so the stream domains' share is low against a 75 MHz stream.

Test
----

There are sixteen scan chains, shifted at 25 MHz with ``test_mode`` and ``scan_en`` high.
Chains 0 to 3 belong to the top and hold 987, 987, 987 and 986 flops, and chains ``4 + 3N``
to ``6 + 3N`` belong to partition N and hold 1,492 flops each. Every chain ends on a
flip-flop of the core clock. ``test_mode`` switches the AXI and stream domains onto
``core_clk`` and passes every reset pin straight to its domain, so the tester holds all
resets inactive during shift.

Since release 1.4 the chip's test controller may drop ``test_mode`` with the reset pins
high, straight after a shift. Each reset synchronizer holds its domain in reset for at least
2 and at most 3 edges of the domain's clock after the fall, whatever scan left in its
stages, and the domain then starts as after power-up (Liffey-ASRC specification, section
Scan). The fall needs no timing against any clock, and it may reach the four partitions and
the top at different times. Release 1.3 needs the old rule instead: every reset pin held low
for at least 2 core cycles with ``scan_en`` low before ``test_mode`` falls. A test program
written for release 1.3 still works on releases 1.4 and 1.5. Release 1.4 made the exit in
metal, and release 1.5 has it in the RTL, with the same bound.

The exit flip-flops are in no scan chain and are cleared in test mode, so scan patterns
test neither them, nor their clear inverter, nor the AND behind the test-mode mux. A stuck
exit flip-flop, clear or AND input either shortens the hold, which only a functional check
right after leaving test mode can see, or keeps a domain in reset, which every functional
test sees. The Liffey-ASRC sign-off note lists them (section Not run).

Memory BIST starts on a rising edge of ``bist_start`` while every port is disabled and
idle, and ends with ``bist_done`` high and ``bist_fail`` giving the result. The flag of each
macro is in the ``BIST_FAIL`` register, described with the other registers in the interface
specification. A run takes exactly 5,161 core cycles from the accepted start to ``bist_done``
(5,164 from the handshake of an AXI start) and leaves every memory at 0, so the
coefficients must be loaded again afterwards.

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells for a fix that changes metal and vias only. Every
group holds the same cells, and the Liffey-ASRC specification, section Spare cells, gives
their kinds and numbers and the fixes that they were sized for. ``doc/spares/asrc_port.csv``
and ``doc/spares/asrc_top.csv`` list each group with its box in um from the level's origin,
its cells by kind, its flip-flops' clock net, and its cells in use and free, by their names
within the group (``inv_0`` is ``spare_core_reset_1_inv_0`` in group
``spare_core_reset_1``). A cell is free while every input but its clock is on a tie of its
group and every output is open, and the tie cells are in neither column. Both files are
generated from the final layouts by ``make spare-list``, and the ``spare-cells`` check
fails when the layout and the committed lists differ.

Every spare cell of releases 1.5 to 1.7 is free. Release 1.4 used 8 cells of the partition
and 7 of the top, from the groups beside the reset synchronizers, for the test-mode exit,
which release 1.5 has in the RTL.

* Names begin with ``spare_`` and the group, then the cell: ``spare_grid_C_R_*`` on the
  regular grid, ``spare_core_reset_N_*``, ``spare_stream_reset_N_*`` (partition) and
  ``spare_axi_reset_N_*`` (top) beside the reset synchronizers, and ``spare_sliceP_N_*``
  above the register file slice of port P (top). A group's tie nets are named
  ``spare_<group>_tie_lo_N_net`` and ``spare_<group>_tie_hi_N_net``.
* Until a change list uses a cell, every input is on one of its group's ties and every
  output is open. The flip-flops (``sg13g2_dfrbp_1``) have data and reset tied low and are
  clocked by the clock tree of the logic beside them, so a fix that uses one adds no clock
  branch. They are in no scan chain.
* The cells are placed with FIXED status and dont-touch, and they stand where the lists
  give them in every later stage.

A metal-only fix is a change list on a level's released final database, which make rebuilds
by content from the release's RTL and scripts. The list names spare cells, the pins that
move and the nets they move to, and a pin that leaves a tie cuts it. The ECO stage
(``flow/eco/``) keeps the wiring of every net that only gains pins and routes a branch from
the nearest point of that net, routes in full the nets that lose a pin and the new ones, and
stops on a missing or used spare or pin, on an added, moved or removed cell, on router or
antenna violations, on a diode that the router would add, and on any shape on Metal5,
TopMetal1 or TopMetal2 or their vias that differs from the release. It writes the routed
database, DEF and netlist. The partition's change is made once and serves all four
placements.

Releases 1.5 to 1.7 have no change list. Release 1.4's lists, patches, ECO configurations and the
targets that built its variants are gone with them, and release 1.4 is rebuilt from its own
commit (3a5add9). The stage stays ready for the next fix, which brings its change list, its
views and an ECO sign-off configuration with a ``[frozen]`` table, as release 1.4 did. Its
stops (``make eco-stops``) run on the released partition layout (Liffey-ASRC checks beyond
sign-off, section ECO stage).

Derivative layout
-----------------

``asrc_top_2x2`` is a second layout of the same block for a slot about 2.1 mm wide. Its RTL,
register map, constraints, modes, clocks, budgets and test access are those of
``asrc_top``, and its four partitions are release 1.5's hardened ``asrc_port`` with the same
GDS, LEF, Liberty views and budgets. The die is 2096.16 x 3481.38 um (7,297,530 um2).
``u_port0`` (west) and ``u_port1`` (east) stand in the south row in R0, ``u_port2`` and
``u_port3`` above them in the north row mirrored about the x axis (MX), and the top's logic
in a 419.58 um strip between the rows. The pins are listed in ``doc/pins/asrc_top_2x2.csv``:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
   * - clocks and resets
     - west, Metal5
     - y = 1692.18 to 1720.74
   * - upstream input (``up_*``)
     - west, Metal3
     - y = 1599.78 to 1795.50
   * - AXI4-Lite (``s_axi_*``)
     - west, Metal5
     - y = 1723.26 to 1818.18
   * - test (``scan_*``, ``test_mode``, ``bist_*``)
     - west, Metal3 and Metal5
     - y = 1531.74 to 1950.06
   * - port 0 and port 1 (``portN_*``, ``streamN_*``)
     - south, Metal2 and Metal4
     - x = 231.84 to 750.24 and 1264.80 to 1783.20
   * - port 2 and port 3
     - north, Metal2 and Metal4
     - x = 231.84 to 750.24 and 1264.80 to 1783.20

The east edge has no pins. Each port's pins keep the x order of the partition's own port
pins, which the mirror does not change. The supply pins are 69 TopMetal2 pairs of VSS and
VDD across the whole die, each pair two 4 um straps 6 um apart, at a pitch of 50.70 um from
pair 0 at y = 10.01 um to pair 68 at y = 3457.61 um, so that one whole pair lies in each
pin strip. The chip's grid must join them there as for the row layout.

The derivative gives up these rules of the specification, which the row layout meets: the
four partitions in a row, the upstream input and AXI on the north edge, every port on the
south edge, and partitions at most 35 um apart. Its rows stand 419.58 um apart across the
strip that holds the top's logic, which the die-area goal holds to 111 rows. The channel
between its columns is 30.24 um.

Release 1.7 against release 1.6
-------------------------------

Release 1.7 changes the register file at the top, so that a coefficient write that gets
OKAY is in the memories even when a core reset cuts it (interface specification, section
Conflicts, "AXI during a core reset"). Without a core reset nothing changes at the pins.
With one, a write answered OKAY that the reset may have cut is issued again, and
``awready``, ``wready`` and ``arready`` stay low until the first AXI edge after the ninth
core edge that samples ``core_rst_n`` high, where release 1.6 let them rise after the third.
Software need not write such a word again, unless an AXI reset met the owed write (section
Clocks and resets at the boundary).

Both tops are laid out anew, so every view of ``asrc_top`` and ``asrc_top_2x2`` is new and
supersedes release 1.6's. The dies, every pin with its edge, layer and place, and the
committed pin orders are release 1.6's. The partition is release 1.5's, with the same GDS
and views. The top's scan chains hold 987, 987, 987 and 986 flops against release 1.6's
985, 984, 985 and 984, so a tester program needs release 1.7's chain lengths and patterns.

Release 1.5 against release 1.4
-------------------------------

Release 1.5 is an all-layer release. It cuts the power by clock gating at both levels
(section Power), with the function at the pins unchanged, and every mask of both levels is
new. Nothing changes at the pins, the outline or the pin order. The die, every pin with its
edge, layer and place and the order in the committed lists are release 1.4's, so the chip's
floorplan and its wiring to the block stay as they were. Every view of the hand-off package
is new and supersedes release 1.4's ECO views.

The test-mode exit that release 1.4 made in metal with spare cells is in the RTL of release
1.5 (``asrc_reset_sync``), with the same bound, and its exit flip-flops are plain flip-flops
off the scan chains. The top's chains hold one or two flops more than release 1.4's 983
each (section Test), so a tester program needs release 1.5's chain lengths and patterns. The
partition's chains keep 1,492 flops each. Every spare cell is free again.

What was run
------------

The Liffey-ASRC sign-off note says what was run for each release, on which commit, with what
result, and what was not run or not judged. The run records give every run, and the
pending list beside the testbench (``tb/pending``) holds every check that is not passing,
with its figure.
