Liffey-ASRC checks beyond sign-off
==================================

Sign-off judges ``asrc_port`` and ``asrc_top`` one level at a time, with the partition seen
from the top through its timing views. Our own checks cover what that leaves out: timing
across both levels at once, the clock arrival on both sides of each partition's boundary,
the partition budgets in all four positions, a scan shift through every chain, the latency
of the time base into the partitions, the static IR drop of each memory and of both levels
together, the spare cells, the pin order, the hand-off constraints, BIST on the final
netlists, and the proofs that the top's gated register file, capture and BIST controller
equal release 1.4's at their ports. The delay simulation, the register file proofs against
the RTL, toggle coverage, the mutant proofs, the testbench's memory fault and test-mode
checks and the simulations of the test-mode exit, the clock gates, the configuration pins,
the review cases P3 and P4, BIST against stuck cells and coefficient loads at the partition
pins are described below too, but run outside ``make own-checks``.
Each prints one ``PASS`` or ``FAIL`` line with its figure, or a proof its result, and exits
non-zero on a failure. A check that cannot read an input, or whose tool stops, fails.

Inputs
------

The checks read the netlists and parasitics that a sign-off run wrote for each level, never
the build folders that a layout run may be rewriting:

* the partition's netlist and SPEF files from its own sign-off run
* the top's netlist and SPEF files from its sign-off run, or from the slack-only sign-off run
  between layouts when there is no whole run
* the top's placed database, with a netlist and estimated wires written from it, while the top
  has no sign-off run at all

Every check first copies its inputs into its own folder under ``build/checks/`` and lists
where they came from in ``sources.txt`` there, because a layout or sign-off run may replace
them while the check works. ``make own-checks`` runs every check and
``make own-checks-bad`` runs the bad cases.

Flat timing
-----------

The top's netlist is linked with the partition's netlist in all four places, each level's
SPEF is read (the partition's once for each of ``u_port0`` to ``u_port3``), and the top's
constraints are read as sign-off reads them. There is one session for each mode (func, bist,
shift) and corner (slow at 1.08 V and 125 C with maximum RC, fast at 1.32 V and -40 C with
minimum RC), with every clock propagated and on-chip variation. Setup is timed at the slow
corner and hold at both.

Every timed path falls in one class:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - ``reg2reg``
     - from a register to a register
   * - ``memory``
     - from or to a pin of an SRAM macro
   * - ``in2reg``
     - from an input port to a register
   * - ``reg2out``
     - from a register to an output port
   * - ``in2out``
     - from an input port to an output port (``asrc_top`` has none)

The input ports, the macros' clock pins and the registers' clock pins are searched as three
separate sets of startpoints, so that the worst path into an endpoint cannot hide a path of
another class. A session stops if the worst slack of the whole design is below that of every
class, since such a path would lie outside them.

The port budgets count from the mean clock arrival over the registers that the session
holds. In a flat session these are the registers of both levels, while the top's sign-off
takes the top's own, so a port path can have another slack here. We keep the flat reference,
because this is how the specification's budgets are read in flat timing.

Each session also reports:

* hold from the top's facing registers into each partition's input registers (review case
  R8), with the constraints' 50 ps hold uncertainty
* setup from the coefficient memories' clock pins into their capture registers, and from
  those registers into the two coefficient fail flags (review case R9)
* the mean clock arrival at the facing registers and at the partition's port registers, for
  each partition, which the clock arrival check judges

The facing and port registers are found from the timing graph as the two ends of every
register path between the top and a partition. Every such path runs from a facing register
to a partition's input register or back, because every partition pin but ``out_ready`` and
the test and reset pins is registered.

Pass rule:

* no negative setup or hold slack in any class, mode and corner
* at least one timed path of every class but ``in2out`` in each session and check
* no negative R8 hold at the fast corner
* no negative R9 setup in func and bist at the slow corner
* in func and bist, exactly ten second exit flip-flops of the test-mode exit
  (``exit_stage2`` of each reset synchronizer, two in each partition and two at the top),
  with timed paths from them, no negative setup at the slow corner and no negative hold at
  either (review case E5)
* every net with a load annotated from a SPEF file
* every session ends with all its figures

The five worst paths of each mode, corner and check (startpoint, endpoint, class and slack)
are collected in ``worst_paths.txt`` in the check's folder.

Run it with ``make flat-timing``. ``make flat-timing-bad`` times func at the slow corner with
the core period cut to 4 ns and succeeds only if the check fails on setup.

Clock arrival
-------------

The top's clock tree is balanced to the partition's insertion delay, so that the facing
registers and the partition's port registers see the same mean clock arrival (Liffey-ASRC
floorplan, clocking and power, section Clocking). The check runs the func sessions of flat
timing at the slow and the fast corner on its own copy of the inputs. For each partition it
takes the mean arrival of the rising core clock edge over the facing registers and over the
port registers. A register's arrival is the mean of its early and late arrival at its clock
pin, and a port register's arrival includes the partition's own clock tree.

The same sessions give the arrival at the two inputs of the AXI clock mux. The tree balances
the AXI registers with the core registers from the mux's test input, which carries
``core_clk``, while ``axi_clk`` reaches its functional input through buffers of its own
(Liffey-ASRC floorplan, clocking and power, section Clocking). An arrival is the mean of the
early and late arrival of the rising edge at the pin.

Pass rule: for every partition at both corners, the two means differ by at most 0.050 ns, and
so do the arrivals at the mux's two inputs.

Run it with ``make clock-arrival``. ``make clock-arrival-bad`` connects ``u_port3``'s
``core_clk`` pin to the net of the ``core_clk`` port, ahead of the top's tree, and the mux's
functional input to the ``axi_clk`` port, ahead of its buffers, in a copy of the top's
netlist. It succeeds only if the check fails on ``u_port3`` and on the AXI root at both
corners.

Scan shift
----------

A testbench drives a netlist in shift mode (``test_mode`` and ``scan_en`` at 1, resets held
released, stream clocks low) with ``core_clk`` at 40 ns, and puts a random bit on every
``scan_in`` on each falling edge. The four-state simulator runs the netlist from X with the
kit's cell models, without their timing, and the kit's memory models in their functional
form. The partition is simulated alone with its 3 chains, and the top with the partition's
netlist in all four places and all 16 chains.

Each chain is also traced through the netlist, from its ``scan_in`` pin through buffers,
delay cells and inverters to each scan flop's ``SCD`` pin, to its ``scan_out`` pin, which
gives its length in flops. Chains 4+3N to 6+3N are traced through partition N.

Pass rule:

* from exactly the chain's length in cycles on, every bit at ``scan_out`` equals the bit put
  in that many cycles earlier, over at least 1,024 compared bits
* every chain is within 10% of its level's mean length (chains 0 to 3 at the top, and the
  partitions' chains 4 to 15)

Run it with ``make scan-shift`` (or ``scan-shift-port`` and ``scan-shift-top`` alone).
``make scan-shift-bad`` ties the partition's ``scan_in[1]`` off at its first load and
succeeds only if chain 1 fails.

Time-base latency
-----------------

Each of the 32 ``tb_count`` pins of every partition is followed forward to the register that
it loads and back through buffers to a register of the time-base counter (``u_timebase``),
counting the register stages on the way. The check fails on any other logic in the path.

Pass rule: every bit of every partition has the same number of stages, and it is at most 4.
The specification's two stages count the facing register and the partition's input register.

Run it with ``make timebase-latency``. ``make timebase-latency-bad`` puts one more register
on ``u_port3``'s ``tb_count[31]`` in a copy of the top's netlist and succeeds only if the
check finds ``u_port3`` uneven.

IR drop per memory and level
----------------------------

The static drop comes from the grid solution of each level's whole sign-off run, at the
supply of 1.2 V at which sign-off solves the grid. A supply rail drops below 1.2 V and a
ground rail rises above 0 V. The drop is reported at the ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins of each of the partition's five memories (review case R6), and as the worst node of
each rail for each level.

Pass rule:

* each level's worst drop on each rail, and each memory pin, within 1.5% of the supply
* the partition's and the top's worst drop on each rail added together within 3%

Run it with ``make ir-per-macro``. ``make ir-per-macro-bad`` holds each level to 0.001% and
succeeds only if the check fails.

Partition budgets
-----------------

The flat sessions also give the worst slack through each group of partition pins at each
of ``u_port0`` to ``u_port3``: north inputs, north outputs, south outputs, ``out_ready``,
resets and test pins, setup and hold at slow and hold at fast, in every mode. The budgets
come from the partition's constraints, so the table in the partition budget page shows each
interface's budget beside the slack that the top leaves it. Every pin must fall in exactly
one group.

Pass rule: no negative slack in any group, position, mode and corner, and a timed path in
every group but the clock pins.

Run it with ``make partition-budgets`` after ``make flat-timing``. It writes the budget
page only when it passes. ``make partition-budgets-bad`` cuts the core period to 4 ns and
succeeds only if the check fails on setup.

Pin order
---------

``make pin-order-check`` compares each level's routed DEF with its committed pin order
(``doc/pins/``): every pin on the same edge and layer, in the same order along the edge and
at the same place. ``make pin-order-check-bad`` swaps ``core_clk`` and ``axi_clk`` in a copy
of the top's DEF and succeeds only if the check fails.

Hand-off constraints
--------------------

``make handoff-check`` reads each level's SDC for func, bist and shift at each corner back in
OpenSTA at its own corner, against the hand-off netlist and Liberty, writes them out again
and compares. A warning, an unmatched name or a dropped constraint fails.
``make handoff-check-bad`` renames one port in the partition's func SDC of the fast corner and
succeeds only if the check fails. The same target checks that every view of the top's package
names the block as the package does (``scripts/handoff_names.py``): the GDS top cell, the LEF
macro, the Liberty library and cell, the netlist module, the SPEF ``*DESIGN`` and the SDC's
``current_design``.

Spare cells
-----------

``make spare-cells`` checks each level's final layout against its placed DEF. Every spare
cell (name beginning with ``spare_``) of the placed layout must stand in the final layout
with the same master, place and orientation, with FIXED status, and no spare may be added
later. Every spare cell must be free: each input on a tie net of its own group, with at most
six inputs a tie, and each output open. The flip-flops' clocks are the exception, because
they are clocked by the clock beside their group from placement on, so they must be on a
clock net. The pin directions come from the LEF, so an input left open fails as well. The
check prints each level's spare count, area, share of the standard-cell area, utilization
with and without the spares and number of cells in use, and writes the list of groups,
which must equal the one committed under ``doc/spares`` (``make spare-list`` writes it
anew). A metal-only fix gives the script its change list (``--changes``), as release 1.4
did. Every pin that a ``connect`` line names must then be on the net that the line gives,
every net of a ``new_net`` line must exist, and every other spare pin stays as it was
placed.

``make spare-cells-bad`` runs the partition's check twice, and each run must fail. The
first moves one spare inverter by a site in a copy of the final layout. The second moves
that inverter's input from its tie onto ``core_rst_n``, which no change list names.

Strict antenna deck
-------------------

``make antenna-strict`` runs the kit's antenna deck in a strict form on each level's final
GDS. The copy is made in the build folder from the installed deck at every run, with three
edits: every gate is held to the ratios for a gate without a diode, each metal's and via's
ratio is read with the diffusion of its net, and a ratio counts as 0 only once a diode
larger than 0.16 um2 is joined by the layers up to it. Each edit is counted, so a changed
kit deck fails the target instead of running unchanged. Every marker must be listed in
``flow/antenna_standing.txt`` with its reason, every listed row must match a marker, and a
missing or cut report fails. ``make antenna-strict-bad`` runs the copy on a generated
two-gate layout whose second gate reaches its diode only through Metal3, which the kit's
deck passes. It succeeds only if the check fails there, passes with the six markers
listed, and fails again with one row removed. The target is not in CI or ``make signoff``,
because the top takes over 20 minutes. On release 1.5's GDS (run R10) it found no marker at
either level, nor on release 1.7's two tops (run R12); on the top's layout before the diodes at partition pins it found the two nets
that sign-off's antenna check failed, at ratios of 772 and 708.

Rebuilds by content
-------------------

``scripts/rebuild_check.sh --from BUILD`` clones the checked-out commit, copies a build
folder of an earlier run of that commit into the clone with its dates, and runs the layout
targets with ``make --trace``. A fresh clone must remake no target, and so must a second
call after every tracked file is touched. Then a comment line and a changed database
property are added to one stage's script (``--script``, by default the partition's clock
tree), and that stage must be remade, no stage before it, and every target for a stamp that
the run rewrote. ``--date-rule`` makes the routing rule depend on its script's date in the
clone, and the check must fail.

BIST on the final netlists
--------------------------

``make test-bist-fault-netlist`` runs the testbench's BIST run on the final netlists of both
levels three times, each with one stuck cell in one memory kind: ``u_port0.u_stamp``
(256 x 32), ``u_port1.u_coef_odd`` (512 x 32) and ``u_port3.u_hist1`` (256 x 48). Each run
expects exactly the ``BIST_FAIL`` bit that the interface specification's fail bit table
gives for that macro, and ``bist_fail`` high. The faulty model is our own, with the macros'
pins, and like the kit's model it returns the written word on a read during a write, so a
BIST read that also writes hides the stuck cell. The first expectation must fail with the
kit's memory model, which is the check's bad case. ``make test-bist-fault`` runs the same
cases on the RTL, and ``make test-bist-fault-design`` on any one file that holds the whole
top, such as the mutation check's design with a mutant turned on.

Memory faults and test mode in the testbench
--------------------------------------------

These checks stand in the testbench's ``tester`` run, so sign-off's bench, gate simulation
and mutation check make them at both levels. Sign-off simulates the macros with the models
that its configuration names: the kit's behavioural core (``SRAM_1P_behavioral_bm_bist``)
behind our own copy of each macro's pins, under ``tb/memories/``. Beside the core, each model
holds a fault module that flips one bit of one word in the core's array on the falling clock
edge after a chosen BIST write to that word, which is before the read that follows it. The
testbench chooses the words through a package of its own (``asrc_fault_pkg``) and never
reaches into the design, which sign-off's design check forbids. A model finds its
``BIST_FAIL`` bit from its instance path, which keeps the RTL names in the RTL, in the
mutation check's flattened designs and in the netlists. A read that also writes is not
counted as a write, because it returns the written word.

The run first works in test mode with ``scan_en`` low. The ``axi_clk`` and stream clock pins
are held low, so the AXI and stream domains can run only on the core clock through their
clock muxes. Resets change 3 ns after a core edge, as the tester drives them. The run checks:

* ``up_ready`` is high after the first core edge that samples ``core_rst_n`` high
* after the first core edge that samples ``axi_rst_n`` low, ``rvalid`` of a waiting read,
  ``arready`` and ``awready`` are low, and the registers read their reset values after the
  release
* frames of all four ports match the reference model, and each port's accumulator starts
  exactly two stream edges earlier than after the same release in functional mode, with
  the same time stamp offset
* after the first core edge that samples ``core_rst_n`` low, every ``portN_valid`` that
  held a frame and ``up_ready`` are low

Test mode then ends as the Liffey-ASRC specification (Scan) gives it, and no domain may
leave reset between the fall of ``test_mode`` and the release of the resets. The ports run
again in functional mode, which gives the reference for the accumulator start.

Ten BIST runs follow, started over AXI and from the pin in turn. Each corrupts one word in
every macro of a set. The sets of runs 2k and 2k + 1 are the macros whose ``BIST_FAIL`` bit
number has bit k set and clear, so each of the 20 bits is seen set and clear, and no two bits
are set in the same runs. The first run corrupts the last word after its last write, which
only the final read of the march finds. Other runs vary the word, the bit and the write
(first to fifth). Pass rule for each run:

* 4,400 cycles into the run, ``BIST_FAIL`` and ``bist_fail`` read 0 and ``BIST_STATUS``
  reads busy alone
* ``bist_done`` rises after exactly the specified run length
* ``BIST_FAIL`` then equals the set, ``BIST_STATUS`` bit 2 and ``bist_fail`` are high, and
  ``bist_done`` is high
* every macro of the set was corrupted once in the run, and no other

The checks were seen to fail in a scratch copy: with the reset synchronizers' test-mode
bypass removed (every test-mode reset check and the accumulator start), with the AXI reset
held off in test mode (the AXI outputs and the reset values), with the clock muxes
held on the functional clocks (the AXI transfers time out), with the synchronizer stages
forced high in test mode (a domain leaves reset as test mode ends), and with one more macro
corrupted than the run expects (its ``BIST_FAIL`` bit and its corruption count). Run record
M3 gives the messages and the mutants that these checks catch.

Test-mode exit in the testbench
-------------------------------

The testbench holds two exits from test mode, which release 1.4 added as a patch to a copy
of release 1.3's testbench and release 1.5 keeps in the testbench itself. Sign-off's design
check allows 12 runs, and the bench has 12, so the two exits are the last phases of the
``tester`` run. After the memory faults, the
ports are enabled again, port 3 is left holding a frame and the source stops. Each exit
then enters test mode, shifts 1,500 cycles at 40 ns (the longest chain has 1,492 flops) with
every ``scan_in`` at 1, or at 0, and drops ``test_mode`` with every reset pin high. On the
netlists the chains load the synchronizer stages. In the RTL, which has no chains, the
stages take the pins: high through the shift for stages at 1, and low for 3 cycles and then
high in the same clock phase just before the fall for stages at 0. The exit with stages at 1
drops ``test_mode`` while ``core_clk`` is high. The exit with stages at 0 drops it while
``core_clk`` is low and ``axi_clk`` and stream 0's clock are high, so both clock muxes make
the short edge, and the bench checks those levels at the fall. Pass rule:

* the top's core domain stays in reset for 2 to 3 of its clock edges after the fall:
  ``up_ready`` rises on the first edge out of reset
* the top's AXI domain likewise, counted on the bench's copy of the AXI clock mux: ``arready``
  answers a waiting read
* every port output clears at the fall and stays low
* then, as after power-up, every register reads its reset value (``BIST_FAIL`` was left at
  0x0ffff before), and after ``RATE_INC``, the coefficients and the enables are written,
  four frames a port match the reference model within the latency limit. The bench starts
  its accumulators from 0 at the ``RATE_INC`` write, so a stream domain that kept its phase
  fails the match.

On release 1.3's RTL the exit with stages at 1 fails: the core and AXI domains leave reset
at once, ``up_ready`` is high after the fall and the registers keep their values. Faults made
by hand in a scratch copy were caught (no exit in a partition's core or stream domain, or at
the top's AXI domain; an exit one edge short or of 4 edges at the top) except an exit one
edge short in a partition's core or stream domain, which nothing at the ports can see before
the top's domains are out of reset. The delay harness's probes cover those, on the netlists in
``make delay-sim`` and on the RTL in CI with ``make exit-probes``.

ECO stage
---------

The ECO stage (``flow/eco/``) stops on its own, so that no layout leaves it that a
metal-only change can't make. The connection step stops on a change list that names a
missing instance, pin or net, a spare in use (a spare is free while every input but a
flip-flop's clock is on a tie of its group and every output is open), a pin moved twice, a
cell added, removed, moved or resized, or a net routed in full whose released wiring lies on
a held layer. The routing step stops on a failed global route, on router violations, on a
cell that the router adds (it mends an antenna with a diode in place of fill) and on antenna
violations. The comparison with the released DEF stops on any change to the components, the
pins, the supply wiring or the die, on a shape of a held layer (Metal5, TopMetal1, TopMetal2
and Via4, TopVia1, TopVia2) that appears or goes, and on a net that was to keep its wiring
and lost a piece of it. A segment that the router splits at a new branch counts as kept.

Release 1.5 has no change list of its own, so ``make eco-stops`` first runs the stage on
the partition's final layout with a test change, which must pass: the first inverter of
group ``spare_grid_1_1`` reads the nearest signal net whose wiring runs on a held layer (found
by query, since it moves with every layout) and drives the group's first NAND gate on a new
net. Twelve bad inputs must then each stop the stage with its own message: a missing spare,
a missing pin, the NAND gate's input moved twice, the NAND gate taken again on the test
change's own result, an added, a moved and a removed cell, the test change with one of the
read net's own loads moved onto the new net (so that the net with held wiring is routed in
full), two gates about 620 um apart with no driver and Metal4 held (the router adds a
diode), two outputs about 390 um apart (a route over Metal5), a pin under routing blockages
(router violations), and a routed DEF of the test change without one Metal5 segment of its
read net (a lost piece, and a change on a held layer).

Delay simulation
----------------

``make delay-sim`` simulates the top's final netlist with the partition's in all four places
and the kit's memory models, with delays from SDF that one timing session a corner writes
from the sign-off parasitics, at the slow and at the fast corner. Its own testbench resets
the design, configures the ports, loads the coefficients, runs frames on all four ports and
a BIST run, shifts the scan chains at 25 MHz and returns to functional mode, loads the
coefficients again and runs more frames. Every output is traced 0.5 ns before each core
edge and must equal the zero-delay run of the same netlists in every cycle after the first
reset. The stream clocks start at fixed phases with rates whose instants fall 2.5 to 7.5 ns
after a core edge, because an instant right at the edge is taken one cycle apart with and
without delays. The comparison fails a crossing outside that window. Timing checks report
without notifiers: the kit's scan flop checks its scan data pin whatever the scan enable
selects, and a notifier would make functional registers unknown. A probe run names the pin
of every violation, on a register or on a clock gate. ``make delay-sim-bad`` flips one
sample bit in the slow trace, and ``make delay-sim-bad-crossing`` moves port 1's stream
clock so that instants fall at the core edge; both must fail.

The testbench ends with two exits from test mode. Each shifts ones or zeros through every
chain and drops ``test_mode`` with every reset pin high, the second with ``axi_clk`` and
stream 0's clock high. In each of the ten domains (the core and stream domains of every
partition, the top's core and AXI domains) the testbench counts the rising edges at the clock
pin of the synchronizer's second stage while the domain's reset is asserted, and fails
outside 2 to 3 edges. It then reads every register's reset value and configures the ports
again. Every run must report both exits in all ten domains.

The nets that the testbench probes are named anew by every synthesis, so
``delay-sim-inputs`` finds them in the copied netlists with ``scripts/exit_probe_paths.py``
and writes them into an include file in the build folder, which the make variable
``DELAY_EXIT_PROBES`` names. Each synchronizer is found by the instance names of its four
flip-flops (``stage1``, ``stage2``, ``exit_stage1`` and ``exit_stage2`` under
``u_core_reset``, ``u_stream_reset``, ``u_core_reset_sync`` and ``u_axi_reset_sync``). The
stages are taken at their Q pins and the clock at the second stage's clock pin. The reset is
the first net after the second stage and the second exit flip-flop whose buffer tree reaches
the reset pin of a register on their clock root, which is the output of the test-mode mux. The script writes nothing
and fails when a flip-flop is missing, when the four are not on one clock root, or when no
such net is found. ``make delay-sim-probes-bad`` runs it on a partition netlist without the
stream synchronizer's second exit flip-flop and on one without reset pins, and both must
fail. With ``ON_RTL`` defined (``make exit-probes`` in CI) the testbench takes the RTL names
instead.

Register file proofs
--------------------

``make regs-equivalence`` (in CI) proves synthesis's bit-level design of the register file
and its four port slices, stopped before cell mapping with every register kept, equal to the
equivalence checker's reference of the RTL. Registers are paired by name, and every next
state and output must be equal for equal register states from the first frame. The proof
takes a few seconds, long before the layout, and shows that synthesis reads the gated RTL
and the kit's clock gate as written. ``make regs-equivalence-bad`` gives the bit-level
design a slice whose latency register resets to 24,001 instead of 24,000, and succeeds only
if the proof fails.

Up to release 1.4 the same target also proved the register file equal to release 1.0's,
register for register. We dropped that job in release 1.5, because it cannot hold with the
gated core-side copies. Each copy now keeps its value outside a load, and loads in the core
cycle after a write commit or an accepted transfer and while a reset lasts, where release
1.0's copy took its AXI register on every core edge. A paired proof compares next states
for every pair of equal states, reachable or not, and the two differ in any state where a
copy and its AXI register disagree outside a load. No such state is reached, since a copy
loads after every edge that can change its AXI register, but the paired proof cannot see
that, and the job failed with the copies among 2,248 points that differ. The proof against
release 1.4 in the next section compares outputs from reset instead, which holds however
the registers differ.

``make regs-equivalence-glitch`` runs the same proof with the equivalence checker's rule
against pulses on clocks, clears and crossings, and with its bad case. The AXI and core
clocks are named as one timed group, because the AXI clock is the core clock divided by two
and every transfer between them is timed. The proof ends undecided on the handshake
between the two domains (run record G1), so the target is not in CI.

Top blocks against release 1.4
------------------------------

Release 1.5 gates the clocks of the register file with its slices (``asrc_regs``,
``asrc_cfg_slice``), the capture (``asrc_capture``) and the BIST controller
(``asrc_mbist``). ``make proof-release-top`` proves that each of them gives every output of
release 1.4's RTL (commit 3a5add9) in every cycle from a reset on, with ``scan_en`` held at 0.
It runs in ``make own-checks`` and in CI. make writes release 1.4's files from git into each
proof's build folder, with ``_release`` added to their module names, so the proof always
compares with the release and nothing of it is committed.

Each harness (``formal/release_regs.sv``, ``release_capture.sv``, ``release_mbist.sv``)
holds both copies on the same free inputs and asserts that every output is equal. The
flow of the mutant proofs builds the model with Yosys and proves it with ABC:

* each kit clock gate becomes an enable on the registers behind it, sampled at the rising
  edge of its clock, which is what the latch gives while its clock is low
* the AXI registers, gated or not, move onto the core clock with ``axi_edge`` as enable, a
  harness register that toggles on every core edge, so that the AXI clock rises with every
  other core edge as the synchronous half
* every register starts at zero, and outputs are compared from the first core edge that sees
  the reset asserted (both resets for the register file). After that, either reset may be
  asserted and released in any cycle, alone or together, which also gives both phases of
  the AXI clock against each reset
* the resets act at once and are released between two core edges
* the core reset reaches both copies of the register file only outside the four core edges
  after a coefficient write's issue. A write that the reset may cut there is issued again
  after the reset in the gated copy and lost in release 1.4's (Liffey-ASRC interface,
  section Conflicts). ``make coef-write-reset`` tests those cases, and without the hold-off
  the proof finds the difference on ``coef_write`` of port 2 at step 14
* no input is constrained, so AXI transfers need not follow the protocol

Signal correspondence proves all three before PDR starts. The bad cases plant one fault in a
copy of the gated RTL and must give a counterexample on an output.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Time
     - Bad case
     - Counterexample
   * - ``proof-release-regs``
     - proved
     - 97 s
     - configuration copies loaded on a write commit alone, without the cycles after a
       reset (design review case P3)
     - ``cfg_n`` of port 2, step 2 after the first reset
   * - ``proof-release-capture``
     - proved
     - 1 s
     - capture gate closed while ``bist_hold`` is high, which loses the sample of a frame
       taken in the cycle that raises the hold
     - ``bc_mask`` of port 3, step 10
   * - ``proof-release-mbist``
     - proved
     - 1 s
     - bus register gate open only in the march state
     - ``mbist_clear`` of port 2, step 19

Times are for the whole target on one thread, Yosys included, on commit 95963b3 beside other
runs. The three proofs together take 131 s and the bad cases 198 s.

What the proofs leave out:

* Clock gate timing, and a pulse on an enable while its clock is high. Both are for
  static timing, and the enable is taken as sampled at the edge.
* Any clock relation but the AXI clock at exactly half the core rate, rising with a core
  edge, and any skew between them.
* The gates' reset terms (``!axi_rst_n``, ``!live``). They only let the simulator apply a
  reset held from time zero. The proofs apply every reset at once, so a gate without its
  reset term still passes.
* Power-up values. Both copies start at zero, so a register without a reset starts equal in
  both. The only one here, ``cfg_rate_inc``, loads during the reset in both versions.
* Test mode, scan shift and the other blocks of the top, whose wiring to these three blocks
  changed only by ``scan_en``.

Toggle coverage
---------------

``make toggle-coverage`` builds the testbench with toggle coverage, runs every run of the
design file, and counts the RTL bits that rose and fell, under ``dut`` for the top and
under ``dut.u_port0`` for the partition. Each instance counts on its own.

Mutant proofs
-------------

Some mutants that sign-off's mutation check leaves as survivors change no output. Each such
mutant has a proof under ``formal/`` that the mutated partition and the design have equal
outputs, or a proof of a property that makes the mutated logic unreachable. The make
target writes the mutated copy from the RTL line, and fails unless exactly that line
changed, so the proof follows the RTL. Each proof runs PDR from reset, and passes only when
PDR proves it. Its bad case changes a nearby line so that an output does change, and passes
only on a counterexample. An undecided run fails both. ``make proofs proofs-bad
memory-proofs`` runs all of them, in CI. Run record M2 gives each proof's assumptions.

.. list-table::
   :header-rows: 1

   * - Proof
     - Claim
     - Bad case
   * - ``proof-update-strobe``
     - the partition with ``accepted_any`` set on a cycle without a take has the design's
       outputs
     - ``accepted_any`` never set
   * - ``proof-mixer-done``
     - the mixer's done comes only while a pass is in flight
     - ``in_flight`` never set
   * - ``proof-pass-length``
     - a pass ends 285 cycles after its instant, and sees at most 28 instants
     - ``in_flight`` held unless the frame is discarded
   * - ``proof-capture-register``
     - the partition with the first capture gate open in functional mode has the design's
       outputs
     - the gate's enable inverted
   * - ``proof-coef-write``
     - a coefficient load never meets a filter read, so the even write enable without its
       read term equals the design's, for loads that come as ``proof-coef-regs`` shows
     - ``sts_idle`` ignores a pass in flight
   * - ``proof-coef-regs``
     - the register file loads a partition only three cycles after its idle status, or, for
       the second write after a core reset, with its reset low at one of the last 5 core
       edges and the port's enable low at each of the last 6; from power-up with both resets
       low, the AXI clock at half the core clock, each reset released at an edge of its clock
     - the load check without the idle bits
   * - ``proof-stamp-ring``
     - the N/CTS generator and BIST collar with the ring address stepping from ``a`` to
       ``(a ^ 4) + 1`` have the design's outputs
     - bit 0 inverted instead, found by bounded model checking
   * - ``proof-stream-toggle``
     - the N/CTS generator with ``stream_toggle`` never reset has the design's outputs
     - the phase accumulator never reset instead

``proof-stream-toggle`` answers partition mutant 28 of sign-off's default draw
(``rtl/asrc_ncts.sv:73``, ``u_ncts.stream_toggle`` never reset). In the mutant the
flip-flop's reset pin is inactive, so the toggle keeps its value when the stream reset
asserts and flips on every stream edge while the reset holds its gate open. The design
clears it. The toggle and the stream reset reach the core through two synchronizers of the
same depth, and the edge detector compares the synchronized toggle with its last value, so
a constant difference between the two copies cancels. The difference changes only while
the stream reset is asserted or at its release, and the core sees every such change while
``stream_running`` is low or ``settle`` is below 3, which masks the edge. The make target
writes the mutant as sign-off has it, with the toggle moved into a block without reset
(``tests/cases/stream_toggle/``). The harness gives both copies the same inputs and one
free word for the time-stamp memory's read data, and compares every output in every cycle
from zeros. The stream registers load at the core edges that a free input marks, so a
stream edge comes at most once per core cycle and every level of the stream reset lasts
across a core edge. That holds for a stream clock of at most 75 MHz against the core's
115.2 MHz, because the partition's reset synchronizer holds the reset until the second
stream edge after the pin rises, and in test mode, where the stream domain runs on the core
clock. The proof rests on that rule: with both clocks free and unrelated the same harness
gives a counterexample, in which a stream reset pulse falls between two core edges and
three stream edges follow within one core period. A mutant toggle of 1 at power-up is reached from zeros by one stream edge in a reset,
so the start from zeros covers it. Signal correspondence must look four frames back, which
the target sets, because the copies' synchronizer stages differ until the reset has passed
both stages and the edge detector. With one frame, as the other proofs take it, the edge
detectors were not merged and PDR was still undecided after 600 s. The synchronizers are
ideal in the proof, so the case in which the toggle and the reset resolve one cycle apart
is not covered. The bad case gives a counterexample on ``instant`` after 12 cycles.

Test-mode exit in every domain
------------------------------

The testbench sees the exit bound of the Liffey-ASRC specification (section Scan) only at the
ports of the top's core and AXI domains. ``make exit-probes`` runs the delay harness on the
RTL without delays, with the kit's memory models in their functional form and ``ON_RTL``
defined, which puts the harness's probes on the reset synchronizers by their RTL names. The
run is the whole sequence of the delay simulation with both exits. For each of the ten
domains and each exit the harness counts the rising edges of the domain's clock while the
domain's reset is asserted after ``test_mode`` falls, and a script reads the counts back from
the log.

In the RTL the chains are not stitched, so the stages take their ones and zeros from the
reset pins, which the harness drives for that when ``ON_RTL`` is defined. The run needed no
other change.

Pass rule:

* a count for each of the ten domains in both exits, each 2 or 3
* no failure reported by the harness, and a run that reaches the end of its sequence

``make exit-probes-bad`` runs the same on two copies of the RTL in which the partition's
synchronizers are a copy of ``asrc_reset_sync`` under another name with one exit flip-flop:
both of them, and the stream domain's alone. Each copy must fail with its partition domains
at 1 edge and the top's core and AXI domains at 2. With both synchronizers short the harness
stops after the core domains, so the second copy is needed to see a stream domain fail.

Clock gate edges
----------------

Every clock gate takes a register group, and its enable must be the group's exact load
condition. ``make gate-edges`` runs the top-level testbench unchanged in its runs
``workload``, ``reset_core``, ``reset_axi``, ``reset_stream``, ``bist`` and ``coef``, with
sign-off's memory models and two more files: a checker (``tb/asrc_gate_edges.sv``) and the
rows of the gate table, which a script writes as bind statements. The run ``coef`` is the
only one that disables a port in the middle of a pass, whose frame must still be loaded.
The configuration testbench (section Configuration at the partition pins) runs with the
same two files as a seventh run, because it alone changes a select without its gain and
writes every bit of every port register.

A probe bound into every ``asrc_clock_gate`` counts the rising edges of ``gated_clk`` while
``test_enable`` is 0 (E). A rise to X before the enable is known is not counted. Each row of
the gate table is bound into the module that it names, so it applies to every instance of
that module. At each rising edge of the gate's clock the row takes its
condition, delayed by the row's cycles, and counts the edge in R if the condition held and
the group was out of reset. At the falling edge it counts the gated edge in C if a register
of the group changed. A gated edge while the group is in reset counts in neither E nor C,
because every gate is open in its group's reset; the report prints those edges apart.

The gate table (``tests/cases/clock_gates.tsv``) is tab-separated, one row a gate:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``module``
     - the module that the row is bound into, which holds the gate
   * - ``gate``
     - the gate's instance path below that module
   * - ``reset``
     - an expression that is 1 while the group is out of reset, or ``1'b1`` where the
       condition holds in the reset as well
   * - ``delay``
     - cycles from the load condition to the gated edge, 0 to 15
   * - ``condition``
     - the group's load condition as the specification gives it, in the names of the module
   * - ``registers``
     - the group's registers, separated by spaces

It has 128 rows for the 317 gates of both levels. A row of a partition unit applies to all
four partitions, and a row of ``asrc_mac_lane``'s gates is bound into the interpolator, once
for each lane. The register file's rows name the gates of each slice, because their
conditions take the slave's write commit and address.

The conditions are written from the two specifications, not copied from the enables:

* a history slot loads when the broadcast input register holds a frame and the fill pointer
  is at the slot, a history memory's request register when a buffered word waits and the
  register is empty or its word is written to the memory, and the retire registers once both
  memories hold the frame
* the ratio ring, estimate, corrected time and period when a frame is written
* the output register when the mixer finishes a frame that is neither discarded nor blocked
  by a waiting one
* a capture register in the cycle after its macro was read on either port, at the memory
  wrapper's pins, and the read-back register 3 cycles after ``coef_read``
* each stage of a MAC lane on its own valid bit, bit k + 2 of the tap pipe or bit k of the
  gain pipe (design review case P1), and each result and round register on the end of its
  group
* each configuration register of the partition when its pins differ from it, with select
  and gain of a channel together, and the frame registers on ``bc_valid``
* a port register of a slice on a write commit whose address is the register's in the
  interface specification's register map, and the slave's address and data registers on the
  AXI handshakes
* the slices' copies on ``commit_seen`` or ``settle`` not yet full, the capture register on a
  frame taken, the facing registers on ``capture_valid`` and the BIST controller's registers
  in the march and while busy, each with the term that holds its gate open in a reset
  (``live``, ``settle`` or the AXI reset)

The ratio tracker's divider, the N/CTS steps, the collar and the interpolator's pass,
step, read, Booth and coefficient registers take the steps and state bits that the
specification's gate tables name.

Pass rule, in every run:

* every gate instance of the design is named by exactly one row, and every row names a
  gate in every instance of its module
* E equals R for every gate instance (E above R is an enable held open, E below R one cut
  short), and no gated edge falls in a cycle without the condition
* the testbench passes

``make gate-edges-bad`` takes the faults of ``tests/cases/clock_gate_faults.tsv``, one a row
with a name, an RTL file, a sed expression, the runs and a pattern of the expected failure.
Each is planted in a copy of the RTL and must fail with a matching message:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs
     - Failure
   * - output register's enable tied to 1
     - ``workload``
     - ``u_port0.u_out_gate enable held open, E 113282 > R 167``, in all four partitions
   * - output register's enable also needing the port enable, so the frame of the pass in
       flight at a disable is lost
     - ``coef``
     - ``u_port2.u_out_gate enable cut short, E 61 < R 62``
   * - the first stage of each MAC lane enabled by the stepping state instead of its valid
       bit (P1)
     - ``workload``
     - ``u_port0.u_interp.g_lane[0].u_lane.u_partial_gate enable cut short, E 12800 < R
       13184``, in both lanes of all four partitions
   * - the slices' copy gate on ``commit_seen`` alone, without the reset and the two cycles
       after it (P3)
     - ``reset_axi``, ``reset_core``
     - ``u_regs.g_port[0].u_slice.u_config_gate enable cut short``, E 102 < R 133 in
       ``reset_axi`` and E 92 < R 132 in ``reset_core``, in all four slices
   * - the collar's gate without its BIST-select term (P4)
     - ``bist``
     - ``u_port0.u_bist.u_collar_gate enable cut short, E 5141 < R 270073``, in all four
       partitions

The testbench itself passes the first two and fails the other three. With the collar's
fault ``bist_en`` stays set after the run, so its condition holds to the end of the run.
The target then runs ``workload`` with a copy of the gate table that lacks its first row,
gives the first capture register a delay of 0 and has a row for a gate that does not exist,
and all three must be reported. The delay of 0 keeps E equal to R (15,488) but leaves 121
edges without the condition and as many cycles of it without an edge, one of each for every
pass that reads the memory. A new gate needs one row in the gate table, and a fault for it
one row in the fault table.

The last run passed in 64 s for the seven runs, and the bad cases took 70 s. The figures
below are taken over the seven runs and every instance of a gate. R equals E throughout.
Idle is the share of edges after which no register of the group changed, (E - C) / E over
all runs. Gates without a prefix stand in each partition.

==============================================================  =====  ===============  ===============  =======
Gate                                                            Gates  E                C                Idle
==============================================================  =====  ===============  ===============  =======
``g_capture_gate[0..1].u_gate``                                 8      768 to 28,672    58 to 26,120     12.6 %
``g_capture_gate[2..3].u_gate``                                 8      1,536 to 57,346  1 to 25,774      56.3 %
``g_capture_gate[4].u_gate``                                    4      13 to 2,834      1 to 59          96.1 %
``g_channel[0..7].u_channel_gate``                              32     1 to 8           1 to 8           0.0 %
``u_bist.u_collar_gate``                                        4      0 to 10,286      0 to 10,258      0.3 %
``u_coef_word_gate``                                            4      1,024 to 3,074   1,023 to 3,072   0.1 %
``u_frame_gate``                                                4      100 to 262       100 to 262       0.0 %
``u_history.g_memory[0..1].u_request_gate``                     8      200 to 524       200 to 524       0.0 %
``u_history.g_slot[0..3].u_gate``                               16     25 to 66         25 to 66         0.0 %
``u_history.u_retire_gate``                                     4      100 to 262       100 to 262       0.0 %
``u_interp.g_lane[0..1].u_lane.u_partial_gate``                 8      1,588 to 53,320  214 to 51,323    12.2 %
``u_interp.g_lane[0..1].u_lane.u_product_gate``                 8      1,588 to 53,320  214 to 51,323    12.2 %
``u_interp.g_lane[0..1].u_lane.u_sum_gate``                     8      1,588 to 53,320  1,537 to 50,973  6.6 %
``u_interp.g_result[0..3].u_result_gate``                       16     13 to 274        3 to 204         56.1 %
``u_interp.u_booth_gate``                                       4      1,536 to 52,224  1 to 50,328      11.2 %
``u_interp.u_coefficient_gate``                                 4      1,588 to 53,320  144 to 50,673    11.5 %
``u_interp.u_mix_gate``                                         4      52 to 1,096      24 to 816        55.1 %
``u_interp.u_pass_gate``                                        4      13 to 274        13 to 274        0.1 %
``u_interp.u_read_gate``                                        4      1,536 to 52,224  1,536 to 52,224  0.0 %
``u_interp.u_step_gate``                                        4      1,536 to 52,224  1,536 to 52,224  0.0 %
``u_latency_gate``                                              4      2 to 7           2 to 7           0.0 %
``u_mixer.g_round[0..3].u_round_gate``                          16     13 to 274        0 to 204         58.5 %
``u_n_gate``                                                    4      1 to 6           1 to 6           0.0 %
``u_ncts.u_cts_gate``                                           4      12 to 23,049     0 to 1           100.0 %
``u_ncts.u_difference_gate``                                    4      13 to 274        1 to 258         70.2 %
``u_ncts.u_fill_gate``                                          4      115 to 23,310    13 to 275        99.1 %
``u_ncts.u_frame_cts_gate``                                     4      115 to 23,310    0 to 1           100.0 %
``u_ncts.u_frame_n_gate``                                       4      13 to 274        1 to 2           98.9 %
``u_ncts.u_high_gate``                                          4      78 to 1,644      25 to 1,071      57.5 %
``u_ncts.u_low_gate``                                           4      65 to 1,370      5 to 865         69.9 %
``u_ncts.u_stamp_data_gate``                                    4      13 to 274        13 to 274        0.0 %
``u_ncts.u_stream_stamp_gate``                                  4      13 to 1,227      13 to 1,227      0.0 %
``u_ncts.u_work_gate``                                          4      78 to 1,644      66 to 1,371      17.0 %
``u_out_gate``                                                  4      13 to 274        7 to 205         54.6 %
``u_ratio.u_operand_gate``                                      4      13 to 274        13 to 181        2.8 %
``u_ratio.u_quotient_gate``                                     4      130 to 2,740     129 to 2,739     2.6 %
``u_ratio.u_remainder_gate``                                    4      143 to 3,014     137 to 2,953     2.0 %
``u_ratio.u_ring_gate``                                         4      100 to 262       100 to 262       0.0 %
``u_ratio.u_window_gate``                                       4      13 to 274        13 to 274        0.0 %
``u_readback_gate``                                             4      0 to 1,025       0 to 1,024       1.0 %
``u_regs.g_port[0..3].u_slice.g_channel[0..7].u_channel_gate``  32     4 to 14          0 to 7           74.9 %
``u_regs.g_port[0..3].u_slice.u_coef_bus_gate``                 4      2,149 to 14,517  1,070 to 7,235   51.4 %
``u_regs.g_port[0..3].u_slice.u_config_gate``                   4      101 to 603       5 to 80          88.5 %
``u_regs.g_port[0..3].u_slice.u_latency_gate``                  4      4 to 14          1 to 6           72.1 %
``u_regs.g_port[0..3].u_slice.u_n_gate``                        4      4 to 14          0 to 5           88.7 %
``u_regs.g_port[0..3].u_slice.u_rate_gate``                     4      4 to 15          1 to 5           72.1 %
``u_regs.g_port[0..3].u_slice.u_status_gate``                   4      0 to 1,024       0 to 1,024       0.0 %
``u_regs.u_address_gate``                                       1      1,073 to 7,257   1,070 to 7,233   2.7 %
``u_regs.u_rdata_gate``                                         1      3 to 4,104       0 to 4,077       3.0 %
``u_regs.u_write_gate``                                         1      1,073 to 3,156   292 to 3,115     11.0 %
``u_capture.g_port[0..3].u_facing_gate``                        4      107 to 269       100 to 262       6.3 %
``u_capture.u_capture_gate``                                    1      107 to 269       100 to 262       6.3 %
``u_mbist.g_port[0..3].u_bus_gate``                             4      7 to 10,327      0 to 10,248      1.5 %
``u_mbist.u_march_gate``                                        1      7 to 10,249      0 to 10,239      0.8 %
==============================================================  =====  ===============  ===============  =======

Three groups load far more often than their registers change:

* the N/CTS generator's fill, CTS and frame CTS registers take ``fill_clear``, which is a
  level for the whole stream reset and the whole BIST run, so their gates are open in every
  cycle of both (up to 23,310 edges a run, with at most 275 changes)
* the slices' copies open for every write commit of a port register, ``PORT_ENABLE`` or
  ``COEF_CTRL``, in all four slices. ``commit_seen`` takes the write commit at the core edge
  in the middle of the execute cycle and at the commit edge, so the gate opens on the commit
  edge too, where a copy reloads the value that it holds. With the condition taken as the
  core cycle after the commit edge alone, the check fails with E 101 > R 55 in
  ``workload``
* the slices' port registers count mostly the edges of the AXI reset, in which their gates
  stay open

Configuration copies after one reset alone
------------------------------------------

Design review case P3 asks that an AXI reset alone stops every port, since ``PORT_ENABLE``
returns to 0 without a write, and that a core reset alone lets the ports resume with the
register values that the AXI domain kept, again without a write. Both are shown by the
testbench's runs, mid-traffic and with no write between the reset and the frames that are
checked (line numbers of ``tb/asrc_tb.sv``):

* ``reset_axi`` (2440 to 2523) asserts the AXI reset with all four ports running after 5
  valid frames each (2448 to 2463), and from then on takes every port as disabled
  (2467 to 2471), so that any frame whose instant lies more than 40 cycles after the reset
  fails as an instant that must not be used (``instant_use``, 833 to 841, and
  ``frame_seen``, 1075 to 1078). Until the next write, the RATE_INC writes at 2512 to 2513,
  the testbench makes only reads: the first read after the release (2476 to 2480), 800 cycles
  and every register read against its reset value (2483 to 2491), and no frame in 10 more
  cycles on each port (2492 to 2497).
* ``reset_core`` (2367 to 2438) asserts the core reset with all ports running after 10 valid
  frames each and port 0 holding a frame (2373 to 2400). The only transfers until the end
  of the run are two reads (2389 and 2411). After the release (2419) every port must give
  10 more frames that match the reference model (2436) with the settings written before the
  reset, whose latency and port 1 to 3 channel settings differ from both the reset values
  and the cleared copies.

``make reset-alone-bad`` takes ``settle`` off the copies' gate enable in a copy of the RTL,
so that the copies load only after a write commit and neither in a reset nor in the two
cycles after it, and runs both. ``reset_axi`` must fail with frames for instants that must
not be used, and ``reset_core`` on its watchdog, because the ports never resume. In the last
run ``reset_axi`` failed on 8 such frames, two a port, and on a ``PORT_STATUS`` read whose
idle bits were not all set, and ``reset_core`` at 2,000 us.

Configuration at the partition pins
-----------------------------------

The register file holds each port's registers in the AXI domain and a core-side copy of
them in the port's slice, which drives the partition's ``cfg_*`` pins. The partition
registers its pins once more, each channel's select and gain behind a gate that opens when
either pin differs from its register. The top-level testbench never changes a channel's
select without its gain and never sets port 3's select bit 17 (bit 1 of channel 4), so two
mutants of sign-off's mutation check survive on this path: channel 5's select compare
inverted in ``asrc_port`` and port 3's ``cfg_select[17]`` stuck at 0 in its slice.

``make config-follow`` runs a testbench of its own (``tb/asrc_config_tb.sv``) on the RTL with
the kit's memory models:

#. ``PORT_ENABLE`` written 0x5, 0xA, once under a strobe without byte 0 and then 0, while
   every ``RATE_INC`` is 0, so that no instant is used
#. every port register of every port (``RATE_INC``, ``N_VALUE``, ``LATENCY`` and ``CHANNEL``
   0 to 7) written three times, with a pattern, with its complement and with random values
   under random byte strobes, and read back after each write
#. each port's rate for 192 kHz, its N, ``LATENCY`` 3000 and its channel settings, every
   coefficient at 512, a constant source with channels 0 and 6 masked, and every port enabled
#. every select changed with no gain, then every gain with no select, then both, with mutes
   and a new ``N_VALUE`` (0xFFFFF on port 0), each while the ports run
#. ``LATENCY`` 40,000 on every port, beyond 60 source periods, and then 3000 again
#. every port disabled and idle for 2,000 cycles, ``RATE_INC`` for 96, 144, 48 and 176.4 kHz
   written, and the ports enabled again

Each change is followed by 4 frames a port past its window. As in the BIST idle testbench, a
valid window passes the constant source unchanged.

Pass rule:

* after every core edge, each partition's ``cfg_enable``, ``cfg_rate_inc``, ``cfg_n``,
  ``cfg_latency``, ``cfg_select`` and ``cfg_gain`` equal the registers as written. A written
  value is due from the third core edge after the write handshake, and the old value must
  stay until then, because the slave commits a write on the AXI edge after the handshake and
  a copy loads on the first core edge after that (Liffey-ASRC specification, section
  Configuration copies)
* every write gets OKAY, and every port register reads back as written
* every frame is of an invalid window or is the source through the port's selects and
  gains, with the mask bit of the selected channel, and carries the port's N. Within 300
  cycles of a change, the specification's latency limit, a channel or N may still carry the
  value from before it
* with ``LATENCY`` 3000 no invalid window once the first frames were valid, and with 40,000
  no valid window more than 300 cycles after the change
* frames of one kind follow each other at 2^32 / ``RATE_INC`` stream cycles, within one
  stream cycle and 20 core cycles, and no frame comes while every port is disabled and idle

Frames of an invalid window come about 260 cycles earlier in the pass, because such a pass
reads nothing, so the rate is not checked across a change of kind.

``make config-follow-bad`` plants each mutant by sed in a copy of the RTL, and each run must
fail. With channel 5's compare inverted the gate loads in every cycle in which the select
pins equal the register, and a change of the select alone is never taken, so the frames of
channel 5 fail on every port from the phase of step 4 on. With the stuck bit, port 3's
``cfg_select`` fails at every write that sets the bit, from the first pattern round on.

The last run passed with 296 writes and the pins compared after 84,227 core edges. The
inverted compare failed on 20 frames, channel 5 of all four ports. The stuck bit failed with
80 errors, on port 3's ``cfg_select`` after every write that sets the bit and on the frames
of its channel 4, whose select 7 became 5. Each run takes 2 to 3 s.

BIST pin start after long idle
------------------------------

Design review case P4 asks for a pin start after thousands of cycles with no activity, and
for the macros' return to the functional port after a run. The testbench's runs do not show
the first (line numbers of ``tb/asrc_tb.sv``). The refused pin start of ``bist`` comes
during traffic (1872 to 1883), its accepted pin start at the edge that takes the third frame
of an upstream burst (1830 to 1844), and the pin starts of ``tester`` right after the AXI
reads of the round before (1937 to 1943). ``BIST_STATUS`` bit 3 is read after the refused
start alone, and after a run under the mask 0x7 (1774). ``bist`` shows traffic after a run,
with the coefficients loaded again (1896 to 1905), but coefficient read-back only as the
zeros that the march leaves (1792 to 1800, called at 1894), which a collar that never hands
the macros back also gives.

``make bist-idle`` runs a separate testbench (``tb/asrc_bist_idle_tb.sv``) on the RTL with the
kit's memory models:

#. ports configured, every coefficient loaded as 512 and a constant source, then traffic
   until every port has given 6 frames of a valid window
#. ports disabled and idle, the source stopped, 8,000 cycles with no transfer, then a pin
   start, with the pin held high until the run has ended and a result has been read, and
   falling only then
#. 8,000 more idle cycles and a second pin start, with a pin pulse of 4 cycles
#. four words of every port read back as 0, a pattern loaded into each port alone and all
   1,024 words of every port read back, the flat coefficients loaded again
#. traffic with another constant source until every port has given 6 more frames of a valid
   window

With every coefficient at 512 the 64 interpolated taps add up to 2^17, so a valid window
passes a constant source unchanged, and phase 31 loses at most 8 f of the sum, which moves
no sample within +-31 (the source's values) by half an LSB. Each frame must then be either
all zero with a zero mask (an invalid window) or the source through the port's select and
gain, with the port's N.

Pass rule:

* each pin start accepted, ``bist_done`` high exactly 5,161 cycles after the accepting edge,
  then ``BIST_STATUS`` 0x2 (done alone, the refused flag clear), ``BIST_FAIL`` 0 and
  ``bist_fail`` low
* every word read back as loaded, and every frame as above, with none while every port is
  disabled and idle

``make bist-idle-bad`` plants a gate fault in two copies of the RTL. One puts the
controller's start detector, which stays on the free clock, behind a gate that is open only
while a run is pending or running, a port is enabled or a credit is out
(``tests/cases/bist_idle/``). The refused flag is then set in the first run and the second
pin start is never seen, and the top-level testbench passes its ``bist`` and ``tester`` runs
on this copy. The other takes the BIST-select term (``bist_en``) off the collar's gate
enable. The gate then closes once the run and the change guard have fallen, with
``bist_en`` still set, so the macros stay on their BIST port after the first run and the
read-back fails on all 1,024 words of every port.

BIST against cells stuck at either value
----------------------------------------

The march writes and reads both solid backgrounds, and the collar expands the background
bit to the word width on the macros' BIST data pins and in its compare. The testbench's
memory faults flip a written bit, which a collar that writes and compares zeros alone still
finds. Of the stuck cells of ``make test-bist-fault`` only the coefficient memory's is stuck
at 0, and that target runs outside CI. Partition mutant 0 of sign-off's default draw (``rtl/asrc_bist_port.sv:63``, ``u_bist.data``
stuck at 0) therefore survived. Such a collar writes 0 into every word, compares with 0 and
misses every cell stuck at 0.

``make bist-stuck-cells`` runs the testbench's ``bist`` run on the RTL six times with the
stuck-cell models of ``tests/cases/stuck_bit/``, in ``u_port0.u_stamp``,
``u_port1.u_coef_odd`` and ``u_port3.u_hist1``, each with its cell stuck at 0 and at 1
(``+stuck_value``). It prints one ``PASS`` or ``FAIL`` line per run.

Pass rule:

* the fault stands in exactly one memory, at the value asked for
* the run passes with that instance's ``BIST_FAIL`` bit alone set, as the testbench checks
  it with ``+expect_fail``

``make bist-stuck-cells-bad`` plants the mutant in a copy of the RTL, with the background
register loading 0, and must fail with the three runs at 0 failing and the three at 1
passing. In the last run each of the three failed on its ``BIST_FAIL`` read (0x00000000
where 0x10, 0x100 and 0x10000 were expected). Each run takes 1 to 2 s.

Coefficient loads against filter reads
--------------------------------------

The register file sends a coefficient load only to a port that is disabled and idle, or,
as the second write after a core reset, to a port that the reset left with no pass in flight
and that stayed disabled (design review case R1, proved by ``proof-coef-write`` and
``proof-coef-regs``), so no
top-level run brings a load into a filter pass. The partition also drops a load that meets
a coefficient read of its own, by the read term in each memory's write enable. Sign-off
judges the partition at its pins, where such a load can come, and partition mutant 19 of
its default draw (``rtl/asrc_port.sv:642``, ``!interp_coef_read`` stuck at 1 in
``coef_even_wen``) survived. The mutant writes the load's word into the even memory at the
filter's read address, and the read returns that word.

``make coef-load-guard`` runs a testbench of its own (``tb/asrc_coef_guard_tb.sv``) on the RTL
with the kit's memory models. The ports are set up as in the BIST idle testbench, without
mutes, with every coefficient loaded as 512 over AXI and a constant source. While every
port runs until it has given 6 frames of a valid window, the testbench forces each
partition's ``coef_write`` pin with its interpolator's ``stepping``, which registers the
coefficient read one cycle later. Every forced load then reaches ``coef_load`` in a cycle of
``interp_coef_read``. ``coef_wdata`` is forced to 0x7FFF8001 and ``coef_addr`` walks the
window in steps of 37, so both memories are addressed. The forces are released, the ports
stopped and every word of every port read back.

Pass rule:

* no coefficient macro has ``A_MEN``, ``A_WEN`` and ``A_REN`` high together with
  ``A_BIST_EN`` low
* at least 1,000 forced loads in every port
* every frame is of an invalid window or is the source through the port's select and gain
* all 1,024 words of every port read back as 0x02000200

The last run forced 1,536 loads into each of ports 0 to 2 and 1,792 into port 3, wrote no
macro and changed no word, in 4 s. ``make coef-load-guard-bad`` plants the mutant in a copy
of the RTL and must fail on the macro pins. It failed in the first pass, on port 3's
``u_coef_even`` written in a cycle that reads it, on a frame of port 3 and on two of port 3's
words read back as 0x7FFF8001.

Derivative floorplan
--------------------

``make check-floorplan-top-2x2`` holds the placed DEF of the derivative layout
``asrc_top_2x2`` and the settings of its setup to that layout's floorplan. It prints a
``PASS`` or ``FAIL`` line for each item below and exits non-zero on a failure. The routing
layer, facing register and scan chain items are shared with the row layout's check, whose
output stays as it was.

Pass rule:

* four partitions, fixed: ``u_port0`` and ``u_port1`` west to east in the south row at R0,
  ``u_port2`` and ``u_port3`` over them in the north row at the setup's north orientation
  (MX), each row level and each column aligned
* the channel between the columns at most 35 um in both rows, and the side margins and both
  pin strips at least the setup's 30 um
* the strip between the rows a whole number of 3.78 um rows, at most ``strip_rows_limit``
  (111), and the die within the die-area goal of the level's sign-off limits
* each partition's ``facing_`` region next to it and its ``slice_`` region beyond that, both
  on its own half of the strip and within its span, and the ``west_logic`` region at the
  strip's west end, west of the west column's regions; every region holds cells, all inside
  its boxes
* the pins of ports 0 and 1 on the south edge under their partition and those of ports 2 and
  3 on the north edge over theirs, on ``pin_layers``, every other pin on the west edge beside
  the strip on the horizontal ``west_pin_layers``, and no pin on the east edge
* every top cell in the strip, or in a pin strip as the buffer of a pin on the edge beside it
* in each pin strip, from the special nets, a TopMetal2 pair of VDD and VSS across the core,
  4 um wide and 6 um apart (review case F1)
* as in the row layout's check, signals within Metal1 to TopMetal1 and none on TopMetal2,
  supply pins on TopMetal2 alone, the four top chains traced and within 10% of their mean,
  no flop off the chains but the spare and test-mode exit flip-flops, and the twelve
  partition chains straight from pin to pin
* every facing register within its partition's span, on the partition's half of the strip

``make check-floorplan-top-bad-2x2`` runs the row layout's bad case on the derivative. It
moves ``u_port3`` 9.76 um east and succeeds only if the check fails, which it does on the
column alignment, the 40.00 um channel of the north row and the 20.48 um east margin.
``make check-floorplan-top-2x2-north-bad`` turns ``u_port3`` to R0 and takes the VDD strap out
of the north pin strip, and succeeds only if the check fails on both.

Both bad cases run in ``make ci`` with the check itself, the derivative's placement on the
placed partition's views and its early sign-off. The derivative has no equivalence run of
its own, because its netlist is the row layout's. On the derivative's first placed DEF all
51 items pass, with 30.24 um channels, a strip of 111 rows and a die of 7,297,530 um2.

Derivative layout
-----------------

The derivative top layout ``asrc_top_2x2`` places the same netlist around the same partition,
in two rows of two with the north row mirrored about the x axis. Its checks are the row
layout's scripts, run by the top's rules with ``TOP_LEVEL=asrc_top_2x2``. ``make
own-checks-2x2`` runs the checks of the top level alone (``own-checks-top``), because the
partition's own checks do not depend on where it is placed, and ``make own-checks-bad-2x2``
runs their bad cases. The inputs come from the derivative's sign-off run
(``build/signoff/asrc_top_2x2``, or its slack run between layouts), and every output goes to a
folder of its own whose name ends in ``_2x2``, such as ``build/checks_2x2/`` and
``build/delay_sim_2x2/``, so that the row layout's folders keep its results.

What runs on the derivative, and how it differs from the row:

* flat timing, clock arrival and partition budgets as for the row. The scripts find the
  partitions by instance name and their pins by name, never by position or orientation, so
  the mirrored ``u_port2`` and ``u_port3`` need nothing of their own. The budget page is
  ``doc/budgets_2x2.rst``. Its groups of pins keep the names of the partition's own edges, so
  the north pins of a mirrored partition face south, towards the strip.
* scan shift through all 16 chains of its final netlist, with chains 0 to 3 held to their
  mean and the partitions' chains 4 to 15 to theirs, and the time-base latency
* IR drop with the derivative's sign-off run as the top level
* spare cells of the top, against ``doc/spares/asrc_top_2x2.csv``, which ``make
  spare-list-2x2`` writes from its placed and final DEF
* pin order against ``doc/pins/asrc_top_2x2.csv``
* BIST on the final netlists, and the testbench's ``workload``, ``reset_core`` and ``tester``
  runs in four states on them (``make sim-four-state-netlist``). The row runs the four-state
  runs on the RTL alone, which the derivative shares.
* the delay simulation at the slow and fast corners against zero delay, which the row runs
  outside ``make own-checks``

The partition's bad cases are replaced by bad cases of the top. ``make scan-shift-top-bad``
ties the top's own ``scan_in[1]`` off at its first load, and chain 1 must fail. ``make
spare-cells-top-bad`` moves the first spare inverter of the top's grid a site to the east.
``make sim-four-state-netlist-bad`` cuts ``up_ready`` from its driver in a copy of the top's
netlist, and the ``reset_core`` run must fail on the unknown output. ``make
handoff-names-bad`` gives the name check the top's LEF and Liberty as the layout wrote them,
under the name ``asrc_top``. The other bad cases are the row's, and ``pin-order-check-bad``
swaps ``core_clk`` and ``axi_clk``, which lie on the west edge in the derivative.

The first run was on the derivative's first routed layout (D1 of run record T5), from its
slack run. Flat timing failed there on the core reset's recovery (-3.506 ns) and the delay
simulation at the slow corner on a slice register during the first reset, both caused by
that layout's reset tree. On layout D11 of run record T6, in release 1.7's release run (run
R12), ``make own-checks-2x2`` passed every check, and ``make own-checks-bad-2x2`` on the same
build failed every bad case as it should:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing
     - PASS
     - setup +0.857 ns (in2reg, func, slow), hold +0.019 ns (reg2reg, func, fast), R8 hold
       +0.056 ns, R9 read +1.462 ns, E5 release +2.692 ns setup and +0.299 ns hold
   * - clock arrival
     - PASS
     - largest offset +0.031 ns (``u_port3``, fast), AXI root -0.032 ns (slow) and
       +0.006 ns (fast)
   * - partition budgets
     - PASS
     - setup +1.664 ns (test pins, ``u_port1``, func, slow), hold +0.056 ns (north inputs,
       ``u_port3``, func, fast)
   * - scan shift
     - PASS
     - top chains 0 to 3 of 987, 987, 987 and 986 flops and 4 to 15 of 1,492, 0.1% from
       their means at most
   * - time-base latency
     - PASS
     - 2 stages into every bit of all four partitions
   * - IR drop
     - PASS
     - both levels together 0.121% on VDD and 0.087% on VSS, worst memory pin 0.001%
   * - spare cells
     - PASS
     - 504 cells in 28 groups, as placed and fixed, all free
   * - pin order
     - PASS
     - 1,369 pins as committed (north 490, south 490, west 389)
   * - BIST and four-state runs on the final netlists
     - PASS
     - BIST fail bits as planted; ``workload``, ``reset_core`` and ``tester``
   * - delay simulation
     - PASS
     - outputs equal in all 61,844 compared cycles at slow and fast; 20 exits at 2 edges

Last results
------------

The last run of ``make own-checks`` was the one in release 1.7's release run (run R12), on
the layouts that all three levels' sign-off passed with ``--release``. ``make
own-checks-bad`` followed on the same build, and every bad case failed as it should; the
hand-off's 27 SDC read-backs passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing
     - PASS
     - worst setup +0.763 ns (the core reset's recovery at the BIST controller's
       ``mbist_ren[0]``, func, slow), worst register to output setup +0.983 ns, worst hold
       +0.003 ns (``s_axi_rdata[29]``'s register to its port, shift, fast), R8 hold
       +0.086 ns, R9 read +1.462 ns, E5 release +1.033 ns setup and +0.299 ns hold
   * - clock arrival
     - PASS
     - largest offset +0.032 ns (``u_port3``, fast), AXI root +0.002 ns (slow) and
       -0.002 ns (fast)
   * - partition budgets
     - PASS
     - setup +0.983 ns (test pins, ``u_port2``, func, slow), hold +0.086 ns (north inputs,
       ``u_port0``, func, fast)
   * - scan shift
     - PASS
     - partition chains of 1,492 flops, top chains 0 to 3 of 987, 987, 987 and 986 flops and
       4 to 15 of 1,492, each seen after exactly its length
   * - time-base latency
     - PASS
     - 2 stages into every bit of all four partitions, against at most 4
   * - IR drop
     - PASS
     - both levels together 0.093% (VDD) and 0.080% (VSS), worst memory pin 0.001%
   * - spare cells
     - PASS
     - partition 288 cells in 16 groups, top 504 in 28, as placed and fixed, all free, lists
       as written from these layouts
   * - pin order
     - PASS
     - 880 partition pins and 1,369 top pins as committed
   * - BIST on the final netlists
     - PASS
     - bits 4, 8 and 16 for stuck cells in ``u_port0.u_stamp``, ``u_port1.u_coef_odd`` and
       ``u_port3.u_hist1``, 5,164 cycles each, and the kit's model fails the first
       expectation
   * - top blocks against release 1.4
     - PASS
     - register file, capture and BIST controller proved by signal correspondence, with the
       core reset held off for the four core edges after a coefficient write's issue

Flat timing by class, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Register to register
     - Memory
     - Input to register
     - Register to output
   * - func, bist
     - slow
     - setup
     - 0.763
     - 1.462
     - 1.214
     - 0.983
   * - func, bist
     - slow
     - hold
     - 0.164
     - 0.141
     - 0.136
     - 0.288
   * - func, bist
     - fast
     - hold
     - 0.020
     - 0.034
     - 0.034
     - 0.097
   * - shift
     - slow
     - setup
     - 28.292
     - 32.782
     - 29.819
     - 31.550
   * - shift
     - slow
     - hold
     - 0.182
     - 0.141
     - 0.134
     - 0.283
   * - shift
     - fast
     - hold
     - 0.033
     - 0.034
     - 0.039
     - 0.003

Mean clock arrival at each partition's port registers and at the top's facing registers,
in ns:

.. list-table::
   :header-rows: 1

   * - Partition
     - Corner
     - Facing
     - Port
     - Offset
   * - ``u_port0``
     - slow
     - 2.410
     - 2.407
     - -0.003
   * - ``u_port1``
     - slow
     - 2.513
     - 2.513
     - +0.000
   * - ``u_port2``
     - slow
     - 2.477
     - 2.483
     - +0.006
   * - ``u_port3``
     - slow
     - 2.425
     - 2.412
     - -0.013
   * - ``u_port0``
     - fast
     - 1.020
     - 1.042
     - +0.022
   * - ``u_port1``
     - fast
     - 1.045
     - 1.061
     - +0.016
   * - ``u_port2``
     - fast
     - 1.042
     - 1.066
     - +0.024
   * - ``u_port3``
     - fast
     - 1.014
     - 1.046
     - +0.032
