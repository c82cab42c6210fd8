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

Release 1.5 is commit `778cc27`. It recovers power by clock gating at both levels, with the
function unchanged at the pins: each gate takes a register group that holds its value in
some cycles, and its enable is that group's load condition (specification, section Clock
gating). The partition draws 7.93 mW on the testbench's workload, against 18.75 mW in
release 1.4, and the top 36.53 mW, of which 4.80 mW are its own, against 97.41 and 22.41 mW.
Release 1.4's test-mode exit is now in the RTL. Die, outline, pins and pin order are release
1.4's, and every mask is new. Both levels give SIGNOFF PASS with `--release` in one `make
signoff` from a clean checkout (run R10), the own checks pass, flat timing closes in every
path class, mode and corner, and the hand-off package builds. Nothing is pending. Later
commits change documents, empty the pending list and correct two comments of the top's
antenna repair, whose rebuild gives the same GDS. Figures come from run R10 unless the table
names another run; the power record W1 sets each unit against release 1.4.
[runs/](runs/index.rst) records every run, and [the sign-off note](doc/signoff.rst) says
what each check judged and what was not run.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| partition power at most 10.0 mW on the workload, typical corner (goal) | 7.93 mW: sequential 3.94, clock tree 2.22, combinational 0.92, memories 0.85 | R10, W1 | closed |
| top power at most 50.0 mW, its own share at most 10.0 mW (goals) | 36.53 mW, own share 4.80 mW: sequential 2.09, clock tree 2.57, combinational 0.13 | R10, W1 | closed |
| clock gates with the kit's test-enabled gate, each enable its group's load condition | partition 62 gates over 4,165 of 4,480 flip-flops, top 69 over 3,591 of 3,942 (spares aside); every gate's edges equal its group's load condition in 7 runs, 317 gates | R10, own test `gate-edges` | closed |
| clock-gating setup and hold in every mode at slow and fast | partition setup +1.913 ns, hold +0.257 ns; top setup +1.336 ns, hold +0.356 ns; each level's gating checks more than 0.5 ns from its worst path (design review P5) | R10 | closed |
| top die area at most 7,300,000 um2 (goal) | 7,299,955 um2, 4162.08 x 1753.92 um | R10 | closed |
| core clock 8.680 ns, setup at 1.08 V, 125 C, 0.26 ns uncertainty, 5% OCV; top no worse than release 1.4's +0.106 ns | partition +1.335 ns, top +0.496 ns | R10 | closed |
| hold at the fast corner with 0.05 ns uncertainty | partition +0.034 ns, top +0.016 ns | R10 | closed |
| flat timing with extracted parasitics across both levels, every mode | every path class closes; setup +0.273 ns (a partition output to a top output port, func, slow), hold +0.026 ns (reg2reg, func, fast); the release by the second exit flip-flops +0.717 ns setup, +0.299 ns hold | own check on R10 | closed |
| one mean clock arrival at the partitions' port registers and the top's facing registers (plan) | within 0.047 ns at slow and fast, all four partitions | own check on R10 | closed |
| AXI clock root within 50 ps of the core tree (plan) | +0.002 ns slow, +0.004 ns fast on sign-off's extraction | own check on R10 | closed |
| partition budgets that hold in all four positions | worst setup +0.273 ns (`u_port3`, test pins), worst hold +0.051 ns (`u_port1`, north inputs) | own check on R10 | closed |
| request to output latency with 2 lanes, at most 300 cycles | 289 cycles | R10 (testbench `workload`) | closed |
| missed frames, four ports at 192 kHz | 0 | R10 | closed |
| complete BIST run over 20 macros, at most 12,000 cycles, on RTL and netlists | exactly 5,161 cycles from the accepted start (5,164 from an AXI write), also after 8,000 idle cycles; words corrupted in chosen macros set exactly their fail bits | R10 (testbench `bist`, `tester`, gate simulation, own checks) | closed |
| time base into four partitions, equal, at most 4 cycles | 2 cycles into all four | own check on R10 | closed |
| partition utilization 56%, 1.5 times as tall as wide, fixed at RTL freeze | 55.6% with spare cells at the end, 54.4% placed before the tree, 1002.72 x 1500.66 um die | R10 | closed |
| spare cells in both levels for a metal-only fix (plan) | partition 288 cells in 16 groups, top 504 in 28 groups, all free, fixed from placement to the end | own check on R10 | closed |
| test-mode exit: each domain in reset for 2 to 3 of its clock edges after `test_mode` falls, whatever scan left (specification, section Scan) | 2 edges in all ten domains on the RTL (own test `exit-probes`, which fails on a partition exit one edge short) and on the routed netlists at zero delay, slow and fast; the top's domains in the testbench's `tester` run | R10, own tests | closed |
| channels between partitions at most 35 um | 30.24 um | floorplan check in CI | closed |
| static IR drop within 3% per rail, 1.5% per level | partition 0.022%, top 0.050%, both levels 0.070% | R10, own check | closed |
| sixteen scan chains within 10% of their level's mean | 3 x 1,492 and 4 x 984 to 985 flops, all shifted in simulation on the final netlists | own check on R10 | closed |
| partition about 18,000 cells, top about 12,500 of its own | 16,052 and 7,846 synthesized; gating took out the hold muxes (17,799 and 10,005 in release 1.4) | R10 | closed |

The memories' timing, power and hold figures rest on the kit's SRAM views, so they are
estimates.

The specification's limits plan 36,000 cells for the partition and 25,000 for the top, the
base of the size check's ceiling (1.5 times the plan), set at twice each level's estimate.
Against the estimates themselves, of about 18,000 per partition and 12,500 of the top's
own, the project counts 16,052 cells for the partition with two MAC lanes and 7,846 for
the top, since the clock gates took out the hold muxes of the gated groups. The
specification states the synthesized sizes, and no logic is added to reach an estimate.

Known weaknesses, none failing a check:

- The top's hold margin is ++0.016 ns at the fast corner (+0.016 ns in release 1.4), and
  hold repair puts 184 delay cells into the top, against 77 in release 1.4: the gated
  leaves of the register file and the facing registers reach their flip-flops up to a
  gate's delay after the free leaves of their sources. The worst partition clock offset is
  +0.047 ns against 0.050 ns.
- The AXI root's copy of the tree's path is trimmed on extracted wires in the clock balance
  rounds; its place depends on the layout, and a later layout change needs the own
  clock-arrival check.
- Two nets into partition pins, `test_mode` and a coefficient write, reached their drivers
  only through TopMetal1 over Metal5 wire beyond the antenna limit, where the router's
  repair finds no row. The top's routed repair now puts a diode beside each such pin (2 in
  this layout). A first version that placed 7 such diodes left 4 of those nets, each also a
  scan input's net, open in sign-off's extraction, for a cause not found. The strict
  antenna deck of run record X2 found the two nets on the layouts before the repair and no
  marker on release 1.5's GDS of either level; it is in neither CI nor `make signoff`.
- Sign-off's testbench sees the test-mode exit bound only at the top's domains; the own
  test `exit-probes` counts all ten domains on the RTL, and the delay simulation on the
  routed netlists. The exits are the last phases of the `tester` run and not runs of their
  own, because the design check allows 12 runs. Every fall of `test_mode` in simulation lies
  at least 15 ns before a core edge, so no domain reaches the upper bound of 3 edges.
- At the fall of `test_mode` every domain's reset asserts at once through the AND, and a
  gate that opens in its group's reset opens with it: the delay simulation shows one setup
  violation at an AXI gate's enable in the exit, counted as expected. The exit flip-flops,
  their clear and the AND are outside scan, so no scan pattern tests them; the sign-off
  note (section Not run) lists the faults that only leaving test mode shows.
- Every partition gate opens while its domain's reset is asserted, and the top's gates in
  their reset or the cycles after it. The reset terms serve the simulation, where a reset
  that is low from the first instant reaches a register only on a clock edge; the proofs
  against release 1.4 leave them out.
- The gate-edge test's reference conditions restate the specification's gate tables, which
  for the ratio divider, the N/CTS steps, the collar and most interpolator stages name the
  enable's own signals, so those rows check the wiring and not the intent. The N/CTS clear
  gates stay open through a whole stream reset or BIST run (about 70 flip-flops a port).
  Each write commit opens all four slices' copy gates for two core edges.
- Simulation is slower with the gates: the partition's sign-off bench takes 56 s in all
  against 22 s in release 1.4, over sign-off's advice of 40 s, and the partition's mutation
  check 11 minutes.
- Sign-off's default mutation draws leave survivors that no own test answers yet: the
  partition's 0 (`u_bist.data` stuck at 0), 19 (the coefficient write enable's term
  `!interp_coef_read` stuck at 1) and 28 (`u_ncts.stream_toggle` without reset). The
  partition's 99 and the top's 0 are caught by the own test `config-follow`, the top's 108
  by `proof-update-strobe`.
- Other draws, untuned (run record M3, release 1.3): four of the eight missed the whole
  draw's bar of 26 then; they were not drawn again for this release.
- Sign-off simulates each memory macro as the kit's behavioural core inside the project's
  own module of the macro's pins with a fault module beside it (run record M3).
- The gated register file, capture and BIST controller are proved equal to release 1.4's at
  their ports from reset with `scan_en` low and the AXI clock as the core clock's ideal
  synchronous half (`make proof-release-top`). The register-for-register proof against
  release 1.0 ended with the gated copies; the register file's own proof against its RTL
  remains, and the equivalence checker's glitch rule leaves it undecided on the AXI to core
  handshake (run record G1).
- The delay simulation covers slow and fast but not the typical corner or the OCV derate,
  and its control outputs are judged in functional cycles only, since in shift the output
  registers carry the chains' contents.
- The release DRC leaves out the kit's extra rules and density; the record runs ran the
  extra rules and passed, and density was not checked. There is no metal fill, and no ATPG.
- Rebuilds by content track no recipe text, make variable, tool version or kit file, so a
  change of those needs the level's build cleaned.
- Repeated code that stays: the three SRAM wrappers, the three memory models of the
  testbench and the three stuck-cell wrappers, the similar preambles of the two levels'
  scripts, the hand-off copy rules, the shift tasks of the scan shift testbench, the port
  declarations and partition instance that each proof harness under `formal/` writes out
  again (the three proofs against release 1.4 among them), the own testbenches' shared
  instance against the locked testbench's, the AXI tasks of the BIST-idle and
  configuration testbenches, the match against the unswapped patterns in the scan insertion
  and both floorplan checks, and the two port starts of the `tester` run.

## Release 1.5

Commit `778cc27`, signed off in run R10. An all-layer release for power: both levels gate
their clocks by register group, each gate's enable being the group's load condition, and the
hold muxes those groups had go (specification, section Clock gating; design review P1 to P5).
Release 1.4's test-mode exit is in the RTL, the exit flip-flops off the scan chains. Against
release 1.4 (power record W1):

- gates: the partition has 62 (11 in release 1.4) over 4,165 of its 4,480 flip-flops, the
  top 69 over 3,591 of its 3,942; the time register, the time base, the synchronizers, the
  rate register, the response register and the BIST start detector and result flags stay on
  the free clock, with the small groups that the specification lists
- power: 7.93 mW against 18.75 mW per partition, 4.80 mW against 22.41 mW of the
  top's own, 36.53 mW against 97.41 mW in all
- cells: 16,052 and 7,846 synthesized, against 17,799 and 10,005; cell area
  475,282 and 376,245 um2
- timing: partition setup +1.335 ns and hold +0.034 ns, top +0.496 ns and
  +0.016 ns; every gate's clock-gating check at least 0.5 ns from its level's worst path
- masks: every mask is new; the die, the outline, the pins and their order are release
  1.4's, each pin placed where the committed pin list has it
- spare cells: all 288 and 504 free again, on their local leaves; the ECO stage stays and
  `make eco-stops` runs on this release's layouts
- tests: own tests in CI count every gate's edges against its load condition, count the
  exit's edges in all ten domains on the RTL, start BIST from the pin after long idle
  periods, follow every configuration register to the partitions' pins, and prove the top's
  gated register file, capture and BIST controller equal to release 1.4's from reset

Release 1.4's layouts are superseded. `git checkout 3a5add9 && make signoff` in a clean
checkout still rebuilds release 1.4 with its ECO variants, as in run R9.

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
| `make ci` | the test command: testbench, mutants and coverage through sign-off on both levels, both levels through placement with their floorplan checks, early sign-off and equivalence, the register file proof, the top's gated blocks against release 1.4, the mutant proofs and the own tests of the gates, exit, configuration and BIST, each with its bad case |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both, the own checks, the hand-off package, and the four-state and BIST fault runs; `SIGNOFF_FLAGS=--release` for a release |
| `make handoff` | the hand-off package of both levels under `build/handoff/`, and its constraints read back |
| `make gds-port views-port`, `make gds-top views-top` | each level's GDS, LEF, Liberty per corner, SPEF and netlist |
| `make own-checks`, `make own-checks-bad` | the checks that the sign-off command does not make (flat timing, clock arrival with the AXI root, partition budgets, scan shift, time base, IR per memory, spare cells, pin order, BIST on the netlists, the top's gated blocks against release 1.4), and each on a bad input |
| `make sim-four-state`, `make test-bist-fault` | the testbench from X in the four-state simulator, and BIST against a stuck cell in each memory kind |
| `make delay-sim`, `make delay-sim-probes-bad` | the routed netlists of both levels simulated with delays at slow and fast against the zero-delay run, with the test-mode exits counted in every domain at probes found in the netlists, and the probe search on two bad netlists |
| `make gate-edges exit-probes config-follow bist-idle`, each with `-bad`, and `make reset-alone-bad` | the clock gates' edges against their load conditions, the test-mode exit in all ten domains, the configuration registers at the partitions' pins, BIST from the pin after idle periods, and the testbench's reset runs on copies loaded by the write alone (in CI) |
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
