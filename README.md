# Liffey-ASRC

Liffey-ASRC is the multi-sink audio clock regenerator and mixer of a four-port DisplayPort
MST docking splitter, in IHP SG13G2 at 115.2 MHz. It takes one 8-channel, 24-bit LPCM
stream and makes a separately rate-converted, mixed copy for each of four HDMI ports, with
each port's N and CTS values. The top level `asrc_top` holds four placements of one
hardened partition `asrc_port`, each with five SRAM macros, memory BIST and scan.

![Routed top level asrc_top](doc/images/asrc_top_routed.png)

The routed top (4162.08 x 1753.92 um): the four partitions in a row, the top's logic in the
north strip, port pins on the south edge under each partition and test pins on the west
edge. The picture comes from `make picture-final-top`, reduced to 1,200 pixels.

## Status

Release 1.4 is commit `3a5add9`. It makes the test-mode exit of every reset
synchronizer as a metal-only ECO on release 1.3's layouts: after `test_mode` falls each
domain stays in reset for 2 to 3 edges of its clock, whatever scan left in its
synchronizer, so the chip's test controller no longer needs to hold the reset pins low
before it leaves test mode. Every cell and its place, the die, the pins and Metal5 and above
stay as released in both levels; Metal1 to Metal4 and the vias between them change. make
rebuilds release 1.3's layouts from their frozen RTL and scripts, with R8's SHA-256, and the
ECO stage makes the variants from them. Both ECO configurations give SIGNOFF PASS with
`--release` in one `make signoff` from a clean checkout of that commit (run R9), the own
checks pass on the ECO variants, flat timing closes in every path class, mode and corner,
and the hand-off package builds from the variants. Nothing is pending. Figures come from run
R9 unless the table names another run. Later commits change documents and the tools'
list of steps only. [runs/](runs/index.rst) records every run, run record E1 gives the ECO
stage, B2 the testbench's exits, G2 the delay simulation of the exit, and
[the sign-off note](doc/signoff.rst) says what each check judged and what was not run.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| top die area at most 7,300,000 um2 (goal) | 7,299,955 um2, 4162.08 x 1753.92 um | R9 | closed |
| core clock 8.680 ns, setup at 1.08 V, 125 C, 0.26 ns uncertainty, 5% OCV | partition +1.207 ns, top +0.106 ns | R9 | closed |
| hold at the fast corner with 0.05 ns uncertainty | partition +0.040 ns, top +0.016 ns | R9 | closed |
| flat timing with extracted parasitics across both levels, every mode | every path class closes; setup +0.123 ns (an AXI to core transfer into the response register, func, slow), hold +0.024 ns (a slice register, fast) | own check on R9 | closed |
| one mean clock arrival at the partitions' port registers and the top's facing registers (plan) | within 0.046 ns at slow and fast, all four partitions | own check on R9 | closed |
| AXI clock root within 50 ps of the core tree (plan) | +0.012 ns slow, +0.015 ns fast on sign-off's extraction | own check on R9 | closed |
| partition budgets that hold in all four positions | worst setup +0.361 ns (`u_port3`), worst hold +0.042 ns (`u_port2`) | own check on R9 | closed |
| request to output latency with 2 lanes, at most 300 cycles | 289 cycles | R9 (testbench `workload`) | closed |
| missed frames, four ports at 192 kHz | 0 | R9 | closed |
| complete BIST run over 20 macros, at most 12,000 cycles, on RTL and netlists | exactly 5,161 cycles from the accepted start (5,164 from an AXI write); words corrupted in chosen macros set exactly their fail bits, each of the 20 seen set and clear | R9 (testbench `bist`, `tester`, gate simulation, own check) | closed |
| time base into four partitions, equal, at most 4 cycles | 2 cycles into all four | own check on R9 | closed |
| partition utilization 56%, 1.5 times as tall as wide, fixed at RTL freeze | 56.48% with spare cells (56.21% without), 1002.72 x 1500.66 um die | R9 | closed |
| spare cells in both levels for a metal-only fix (plan) | partition 288 cells in 16 groups (0.80% of its cell area), top 504 in 28 groups (1.78%), fixed from placement to the end; release 1.4 takes 8 and 7 of them | own check on R9 | closed |
| test-mode exit: each domain in reset for 2 to 3 of its clock edges after `test_mode` falls, whatever scan left (specification, section Scan) | 2 edges in the top's core and AXI domains on the patched RTL and the ECO netlists, with the stages at 1 and at 0 and a fall during a high AXI and stream clock; fails on release 1.3's RTL | R9 (testbench `tester`, gate simulation), run record B2; every domain in run record G2 | closed |
| release 1.4 in metal only: every cell, its place, the die, the pins and their order, Metal5 and above as in release 1.3 | 0 cells added, removed, resized or moved; 0 changes on Metal5, Via4, TopMetal1, TopVia1, TopMetal2, TopVia2; 22 and 18 nets rerouted; release 1.3's GDS rebuilt with R8's SHA-256 | R9 (frozen check) | closed |
| release by the second exit flip-flops, a timed path in func and bist (design review E5) | setup +0.609 ns (slow), hold +0.351 ns (fast) | own check on R9 | closed |
| channels between partitions at most 35 um | 30.24 um | floorplan check in CI, on the floorplan that R9 rebuilds | closed |
| static IR drop within 3% per rail, 1.5% per level | partition 0.026%, top 0.133%, both levels 0.158% | R9, own check | closed |
| sixteen scan chains within 10% of their level's mean | 3 x 1,492 and 4 x 983 flops, all shifted in simulation on the final netlists | own check on R9 | closed |
| partition about 18,000 cells, top about 12,500 of its own | 17,831 and 10,018 synthesized (release 1.3); the patched RTL gives 17,799 and 10,005 | R9 | closed |

The memories' timing, power and hold figures rest on the kit's SRAM views, so they are
estimates.

The specification's limits plan 36,000 cells for the partition and 25,000 for the top. These
are the base of the size check's ceiling (1.5 times the plan), set at twice each level's
estimate because synthesis settings alone move a count by about half. Against the estimates
themselves, of about 18,000 per partition and 12,500 of the top's own, the project counts
17,831 cells for the partition with two MAC lanes and 10,018 for the top. The top's
estimate was high, so the specification now states its synthesized size, and no logic is
added to reach the estimate.

Known weaknesses, none failing a check:

- The top's setup margin fell from +0.428 ns in release 1.2 to +0.107 ns in release 1.3
  (+0.106 ns in release 1.4). The AXI root now
  lies on the core tree's arrival, where release 1.2 had it 0.05 to 0.07 ns early, which
  takes that much from the AXI to core transfers, and the rebuilt layout lengthened those
  paths; the worst ends at the register file's response register. The worst partition clock
  offset is +0.046 ns against 0.050 ns.
- The AXI root's copy of the tree's path came out 0.111 ns early once routed, with the spare
  cells placed, and is trimmed on extracted wires in the clock balance rounds. Its place
  depends on the layout, and a later layout change needs the own clock-arrival check.
- The hold buffer that release 1.2 had on an AXI to core transfer for the early AXI root is
  gone, but hold repair now puts 41 hold cells on transfers from register file flip-flops,
  38 of them on AXI to core transfers inside the slices, where a facing register's core
  leaf can come up to 0.19 ns after its source's AXI leaf at the fast corner. The top has
  125 hold cells in all, against 75 in release 1.2 (run R8).
- The exit check of sign-off's testbench sees the top's core and AXI domains at the ports.
  A partition's domains are not reached before the top's are out of reset, so a partition
  exit one edge short passes that bench (a hand-made fault); the delay simulation's probes
  count every domain's edges (run record G2). The bench's stream restart after the exit
  rests on about 34 ns from a RATE_INC write to the stream domain.
- The sign-off bench allows 12 runs, so the exits are the last phases of its `tester` run
  and not runs of their own. In zero delay every domain measured 2 edges, the lower bound.
- The ECO's router moved three neighbouring nets of the partition on Metal2 to Metal4 to
  make room, and it leaves the guides' layers for short jogs, which the stage's comparison
  catches; at the top a second clear inverter beside the AXI synchronizer would have needed
  a new Via4, so one inverter clears both top synchronizers (run record E1).
- The nets that lose a pin (each synchronizer's second-stage net and the spare groups' tie
  nets) are routed again in full, since their wiring ends on the pin that left; they lie on
  Metal1 to Metal4 within one group.
- At the fall of `test_mode` every domain's reset asserts at once through the AND, also in
  the core and AXI domains, whose resets otherwise assert on a clock edge; every domain is
  then in reset together.
- The strict antenna deck finds nothing on either ECO GDS, but the partitions' edge nets
  stand at up to 199.5 against 200 (run record X2, release 1.2 layout), and the deck is in
  neither CI nor `make signoff`.
- Sign-off simulates each memory macro as the kit's behavioural core inside the project's
  own module of the macro's pins with a fault module beside it (run record M3), because its
  design check refuses a testbench that reaches into the design. With no fault chosen the
  model behaves as the kit's, and every earlier run prints what it printed before.
- The default mutation draws leave the top's 108 (`proof-update-strobe`) and the
  partition's 12 (`proof-capture-register`), 17 (`proof-coef-write`, `proof-coef-regs`) and
  104 (`proof-stamp-ring`) in sign-off's report, answered by proofs outside its testbench.
  The proofs read the RTL, and the stamp ring's harness holds the partition's memory glue
  written by hand.
- Other draws, untuned (run record M3): the top's seeds 2 to 5 catch 25, 24, 20 and 27 of
  30, the partition's 25, 29, 24 and 29, so four of the eight miss the whole draw's bar of 26.
  The survivors sit mostly in BIST control (the pin's edge detection, a start while busy,
  the address order, the collar guard), scan and clock-gate test enables that no port
  shows, long counters, and outputs that the bench does not judge while their valid is low.
- The gated register file, capture and BIST controller are proved equal to release 1.4's at
  their ports, cycle for cycle from reset, with `scan_en` low and the AXI clock as the core
  clock's ideal synchronous half (`make proof-release-top`). The register-for-register proof
  against release 1.0 ended with the gated core-side copies. The register file's own
  register-for-register proof against its RTL remains, and the equivalence checker's glitch
  rule leaves it undecided on the handshake between the AXI and core domains, which the
  specification makes synchronous and fully timed (run record G1).
- The delay simulation (run record G1's sequence with the two exits, run record G2, release
  1.4's netlists) covers slow and fast but not the typical corner, the OCV derate, CTS
  (fewer than 256 instants) or stream rates other than three phase-aligned ones, and 20
  negative timing-check pairs that the simulator could not meet were not traced. Every fall
  of `test_mode` lies at least 15 ns before a core edge, so no domain reached the exit's
  upper bound of 3 edges, and only stream 0 and the AXI clock get the short edge. Its probes
  name synthesized nets (`_0816_`), which a new synthesis would rename.
- The exit flip-flops, their clear inverter and the AND are outside scan, so no scan
  pattern tests them; the sign-off note (section Not run) lists the faults that only leaving
  test mode shows.
- The release DRC leaves out the kit's extra rules and density; the record run before it
  ran the extra rules on the same layouts and passed, and density was not checked. There is
  no metal fill, and no ATPG.
- Rebuilds by content track no recipe text, make variable, tool version or kit file, so a
  change of those needs the level's build cleaned. Every extraction counts as a change of
  its SPEF (the date line), which redoes the hand-off copies but no layout stage.
- The reference model was written from the specification before its author read any RTL,
  but in parallel with the RTL, and committed after it.
- Repeated code that stays: the three SRAM wrappers (one per kit macro), the three memory
  models of the testbench and the three stuck-cell wrappers (each a module of a macro's name
  and pin widths), the similar preambles of the two levels' scripts, the partition's antenna
  rounds beside the top's shared ones, the hand-off copy rules, the shift tasks of the scan
  shift testbench, the port declarations and partition instance that each proof harness
  under `formal/` writes out again, the delay testbench's copy of the testbench's signals
  and design instance, the two port starts of the `tester` run (test mode, then
  functional mode), which one task could serve, and the ECO's delay-simulation inputs rule,
  which repeats the release 1.3 rule of the delay simulation because that rule names the
  unpatched harness and stays as released.

## Release 1.4

Commit `3a5add9`, signed off in run R9. Every reset synchronizer of both levels gains two exit flip-flops and
an AND from the spare groups beside it, so that a domain stays in reset for 2 to 3 edges of
its clock after `test_mode` falls, whatever scan left in its stages (specification, section
Scan; run records B2 and G2). The change is a patch to a copy of the RTL, synthesized and
mapped by hand onto spare cells in one change list a level under `eco/`, and the ECO stage
(`flow/eco/`) makes it on release 1.3's routed databases, which make rebuilds by content
from their frozen RTL and scripts. Against release 1.3 (run record E1):

- spares used: 8 in the partition (clear inverter, two flip-flops and an AND-OR at each of
  its two synchronizers) and 7 at the top (one clear inverter for both synchronizers);
  the other 280 and 497 spare cells, tie cells among them, stay as placed
- nets rerouted: 22 in the partition and 18 at the top (sign-off's frozen figure): the new
  nets, the second-stage and tie nets that lost a pin, the nets that gained one, which keep
  their wiring and get a branch of 3 to 12 um, and three neighbours in the partition
- masks changed: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 in both levels; every
  cell, the die, the pins, Via4, Metal5 and the top metals as released
- timing: partition setup +1.207 ns and hold +0.040 ns, top +0.106 ns and +0.016 ns; the
  release by the second exit flip-flops is a timed path with +0.609 ns setup and +0.351 ns
  hold in flat timing
- power: 18.75 mW and 97.41 mW, as in release 1.3

The chip's test controller no longer needs to hold the reset pins low before `test_mode`
falls; the integration notes say so for release 1.3 and 1.4. Nothing is pending.

## Release 1.3

Commit `d775794`, signed off in run R8. Both levels carry fixed spare cell groups for a
metal-only fix, planned in the specification (section Spare cells) from sketches of the
test-mode exit in every reset synchronizer, a register file field and a datapath control
term. The ECO stage of that release (`flow/eco.mk` there) rewires spare cells on a released
database and routes only the nets it touched; its trial on an inverted status bit of each level passed
sign-off's frozen, equiv, rtl, routing, antenna, drc, lvs and slack checks with no cell
added or moved (run R8). make now redoes a stage only when an input's content changes (run
record C1). The hand-off has one SDC per mode and corner, and the AXI root follows the
core tree (run record T4). The testbench corrupts memory words during BIST and checks test
mode at the ports (run record M3). Against release 1.2: the partition gains 288 spare cells
and 4,774 um2 of cell area (488,464 um2), the top 504 and 9,165 um2 (385,916 um2);
power rose from 18.07 to 18.75 mW and from 94.43 to 97.40 mW; setup fell at the top from
+0.428 to +0.107 ns and rose in the partition from +1.083 to +1.207 ns; hold is +0.040 and
+0.016 ns. Nothing is pending.

## Release 1.2

Commit `1290352`, signed off in run R7. The testbench answers the survivors of release 1.1's
mutation check that a test at the ports can show: the BIST run length, now exact in the
specification, a core reset with a frame waiting, and a stream reset that the core domain
sees for one cycle. BIST fault cases put a stuck cell into each memory kind, and catch the
time-stamp memory's BIST write enable stuck at 1. Proofs under `formal/` show that the
other survivors change no output, and run in CI (run record M2). All runs of the bench take
16.2 s for the top and 20.7 s for the partition in R7, against 34.6 s and 35.5 s in R6. The
routed netlists were simulated with delays at slow and fast, equal to the zero-delay run in
every cycle, which led the specification to state how test mode is left (run record G1). Layouts and hand-off views are release 1.1's. Nothing was pending.

## Release 1.1

Commit `a93224e`, signed off in run R6. Each port's registers and the core-domain registers
that face its partition now stand in a slice of the register file above that partition on
one shared bus, the top's scan chains run through narrow columns, and the north strip is
sized by the top's logic: 219.24 um at 41% cell density, where release 1.0 had 408.24 um at
22% (run records X1, T3 and A1). The top's tree is built of the partitions' buffer sizes,
and a fourth ECO round repairs hold in scan shift. `make handoff` builds the package for
chip integration under `build/handoff/` as for release 1.0, and the integration notes give
the new outline and pin spans. Nothing was pending.

## Release 1.0

Commit `f6d4262`, signed off in run R3, with a top of 4162.08 x 1942.92 um. Its figures stay
in run records R3 and A1.

## Building

The flow runs on the installed tools: the sign-off command `signoff` (required; it is the
project's sign-off), the synthesis, layout, simulation and equivalence tools listed in
[tools/](tools/README.rst) with their versions and steps, OpenROAD, Yosys, Verilator and
KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`. Build products go to `build/`, which may
be a link to a cache. make redoes a stage only when the content of one of its inputs changes,
not its date (run record C1), so a build folder copied from an earlier run of the same commit
is used as it stands; a change of a tool, the kit or a make variable needs the level's build
cleaned (`make clean-port clean-top`).

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, mutants and coverage through sign-off on both levels, both levels through placement with their floorplan checks, early sign-off and equivalence, the register file proof, the top's gated blocks against release 1.4 and the mutant proofs, each with its bad case |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both, the own checks, the hand-off package, and the four-state and BIST fault runs; `SIGNOFF_FLAGS=--release` for a release |
| `make handoff` | the hand-off package of both levels under `build/handoff/`, and its constraints read back |
| `make gds-port views-port`, `make gds-top views-top` | each level's GDS, LEF, Liberty per corner, SPEF and netlist |
| `make own-checks`, `make own-checks-bad` | the checks that the sign-off command does not make (flat timing, clock arrival with the AXI root, partition budgets, scan shift, time base, IR per memory, spare cells, pin order, BIST on the netlists, the top's gated blocks against release 1.4), and each on a bad input |
| `make sim-four-state`, `make test-bist-fault` | the testbench from X in the four-state simulator, and BIST against a stuck cell in each memory kind |
| `make delay-sim`, `make delay-sim-probes-bad` | the routed netlists of both levels simulated with delays at slow and fast against the zero-delay run, with the test-mode exits counted in every domain at probes found in the netlists, and the probe search on two bad netlists |
| `make proofs proofs-bad memory-proofs` | the proofs that the survivors of the mutation check change no output, each with its bad case |
| `make proof-release-top`, `make proof-release-top-bad` | the top's gated register file, capture and BIST controller proved equal to release 1.4's at their ports from reset, and a planted gating fault in each found |
| `make eco-stops` | the metal-only ECO stage on the partition's final layout with a test change list, and each of its stops on a bad input of `tests/cases/eco_stops` |
| `make spare-cells`, `make spare-list` | the spare cells of both final layouts against their placement, every one free, and their lists under `doc/spares` written anew |
| `make antenna-strict` | the kit's antenna deck in its strict form on both levels' GDS (over 20 minutes at the top; not in CI) |
| `scripts/rebuild_check.sh` | the three cases of rebuilds by content on a copy of a build folder |
| `make toggle-coverage`, `make regs-equivalence-glitch` | toggle coverage of the testbench for each level, and the register file proof with glitch checks |

## Documents

- [Specification](doc/spec.rst) and [interface specification](doc/interface.rst), with the
  register map and the BIST registers
- [Floorplan, clocking and power](doc/floorplan.rst), with the RTL freeze and the outline
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst) and the pin order of [the top](doc/pins/asrc_top.csv)
  and [the partition](doc/pins/asrc_port.csv)
- [Own checks](doc/checks.rst), [partition budgets](doc/budgets.rst), the
  [sign-off note](doc/signoff.rst) and [run records](runs/index.rst)
