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

Release 1.2 is commit `1290352`. It adds a test or a tool proof for every mutant that survived
release 1.1's default mutation draws, gives the BIST run length exactly, speeds the
testbench up, and simulates the routed netlists with delays. The RTL, constraints, flow,
layouts and hand-off views are release 1.1's: the GDS, netlists, LEF and Liberty of both
levels have release 1.1's checksums, and the SPEF files differ only in their date line (run
record R7). Both levels give SIGNOFF PASS with
`--release` in one `make signoff` from a clean checkout of that commit (run R7), the own
checks pass on the same layouts, flat timing closes in every path class, mode and corner,
and the hand-off package builds. Nothing is pending. Figures come from run R7 unless the
table names another run. [runs/](runs/index.rst) records every run, run record M2 gives
each survivor's test or proof, G1 the delay simulation, and [the sign-off note](doc/signoff.rst)
says what each check judged and what was not run.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| top die area at most 7,300,000 um2 (goal) | 7,299,955 um2, 4162.08 x 1753.92 um | R7 | closed |
| core clock 8.680 ns, setup at 1.08 V, 125 C, 0.26 ns uncertainty, 5% OCV | partition +1.083 ns, top +0.428 ns | R7 | closed |
| hold at the fast corner with 0.05 ns uncertainty | partition +0.012 ns, top +0.019 ns | R7 | closed |
| flat timing with extracted parasitics across both levels, every mode | every path class closes; setup +0.444 ns (core reset recovery at a slice, func, slow), hold +0.012 ns (memory pin, fast) | own check on R7 | closed |
| one mean clock arrival at the partitions' port registers and the top's facing registers (plan) | within 0.037 ns at slow and fast, all four partitions | own check on R7 | closed |
| partition budgets that hold in all four positions | worst setup +0.571 ns, worst hold +0.080 ns (both at `u_port3`) | own check on R7 | closed |
| request to output latency with 2 lanes, at most 300 cycles | 289 cycles | R7 (testbench `workload`) | closed |
| missed frames, four ports at 192 kHz | 0 | R7 | closed |
| complete BIST run over 20 macros, at most 12,000 cycles, on RTL and netlists | exactly 5,161 cycles from the accepted start (5,164 from an AXI write); a stuck cell in each memory kind sets its own fail bit on the final netlists | R7 (testbench `bist`, gate simulation, own check) | closed |
| time base into four partitions, equal, at most 4 cycles | 2 cycles into all four | own check on R7 | closed |
| partition utilization 56%, 1.5 times as tall as wide, fixed at RTL freeze | 56.2%, 1002.72 x 1500.66 um die | R7 | closed |
| channels between partitions at most 35 um | 30.24 um | floorplan check in CI, on the floorplan that R7 builds | closed |
| static IR drop within 3% per rail, 1.5% per level | partition 0.034%, top 0.117%, both levels 0.151% | R7, own check | closed |
| sixteen scan chains within 10% of their level's mean | 3 x 1,492 and 4 x 983 flops, all shifted in simulation on the final netlists | own check on R7 | closed |
| partition about 18,000 cells, top about 12,500 of its own | 17,831 and 10,018 synthesized | R7 | closed |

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

- The AXI clock root comes 0.053 ns early at the slow corner and 0.061 ns early at the fast
  one against the core tree, because its buffer chain gains more delay from fast to slow
  than the tree does. One hold buffer answers it on a transfer from an AXI register into a
  core register.
- Every survivor of the default mutation draws has a test or a proof (run record M2), but
  sign-off's own report still lists those answered outside its testbench: at the top 18 (a
  BIST write enable stuck at 1 on a time-stamp memory, which only a memory fault shows, so
  `make test-bist-fault-design` catches it and the sign-off bench, on the kit's fault-free
  model, cannot) and 108 (port 3's accepted flag, `proof-update-strobe`), in the partition
  12 (`proof-capture-register`), 17 (`proof-coef-write`, `proof-coef-regs`) and 104
  (`proof-stamp-ring`). The proofs read the RTL, and the stamp ring's harness holds the
  partition's memory glue written by hand.
- Two other draws of each level (`--seed 2` and `--seed 3`, run record M2) leave 13, 13, 9
  and 4 survivors, and three of the four miss the whole draw's bar of 26 of 30: the bench
  is weaker than the default draws show. They sit mostly in BIST and scan logic, long
  counters, and outputs that the bench does not judge while their valid is low. No test was
  added for them, and they stay open.
- The register file is proved equal to release 1.0's register for register, but the
  equivalence checker's glitch rule leaves the proof undecided on the handshake between the
  AXI and core domains, which the specification makes synchronous and fully timed (run
  record G1).
- The delay simulation (run record G1) covers slow and fast but not the typical corner,
  the OCV derate, CTS (fewer than 256 instants) or stream rates other than three
  phase-aligned ones, and 20 negative timing-check pairs that the simulator could not meet
  were not traced.
- The kit's stricter antenna deck was not run on the top's GDS, and the release DRC leaves
  out the kit's extra rules and density. There is no metal fill, and no ATPG.
- The hand-off SDC files count their port budgets from a reference register chosen at the
  slow corner, 3 to 12 ps off the mean at the typical and fast corners.
- The reference model was written from the specification before its author read any RTL,
  but in parallel with the RTL, and committed after it.
- make decides what to redo by file dates, not content, so a fresh checkout rebuilds every
  stage, and a changed comment in a flow script redoes the stages after it.
- Repeated code that stays: the three SRAM wrappers (one per kit macro), the similar
  preambles of the two levels' scripts, the partition's antenna rounds beside the top's
  shared ones (the partition's layout is frozen with its scripts), the hand-off copy rules,
  the shift tasks of the scan shift testbench, the port declarations and partition instance
  that each proof harness under `formal/` writes out again, the delay testbench's copy of
  the testbench's signals and design instance, and the three thin fault-model wrappers.

## Release 1.2

Commit `1290352`, signed off in run R7. The testbench answers the survivors of release 1.1's
mutation check that a test at the ports can show: the BIST run length, now exact in the
specification, a core reset with a frame waiting, and a stream reset that the core domain
sees for one cycle. BIST fault cases put a stuck cell into each memory kind, and catch the
time-stamp memory's BIST write enable stuck at 1. Proofs under `formal/` show that the
other survivors change no output, and run in CI (run record M2). All runs of the bench take
16.2 s for the top and 20.7 s for the partition in R7, against 34.6 s and 35.5 s in R6. The
routed netlists were simulated with delays at slow and fast, equal to the zero-delay run in
every cycle, which led the specification to state how test mode is left (run record G1). Layouts and hand-off views are release 1.1's. Nothing is pending, and
the weaknesses above stand with the release.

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
be a link to a cache.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, mutants and coverage through sign-off on both levels, both levels through placement with their floorplan checks, early sign-off and equivalence, the register file proof and the mutant proofs with their bad cases |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both, the own checks and the hand-off package; `SIGNOFF_FLAGS=--release` for a release |
| `make handoff` | the hand-off package of both levels under `build/handoff/`, and its constraints read back |
| `make gds-port views-port`, `make gds-top views-top` | each level's GDS, LEF, Liberty per corner, SPEF and netlist |
| `make own-checks`, `make own-checks-bad` | the checks that the sign-off command does not make (flat timing, clock arrival, partition budgets, scan shift, time base, IR per memory, pin order, BIST on the netlists), and each on a bad input |
| `make sim-four-state`, `make test-bist-fault` | the testbench from X in the four-state simulator, and BIST against a stuck cell in each memory kind |
| `make delay-sim` | the routed netlists of both levels simulated with delays at slow and fast against the zero-delay run |
| `make proofs proofs-bad memory-proofs` | the proofs that the survivors of the mutation check change no output, each with its bad case |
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
