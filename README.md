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

Release 1.1 is commit `a93224e`. It shrinks the top's north strip from 408.24 to 219.24 um,
so the die goes from 8.09 to 7.30 mm2, with the function, the register map, the partition
and every target of release 1.0 kept. Both levels give SIGNOFF PASS with `--release` in one
`make signoff` from a clean checkout of that commit (run R6), the own checks pass on the same
layouts, flat timing closes in every path class, mode and corner, and the hand-off package
builds. Nothing is pending. The partition is release 1.0's, rebuilt unchanged. Figures come
from run R6 unless the table names another run. Runs R4 and R5 on commits `c7dbb65` and
`7f46f41`, which differ from it only by a clean-up of the clock balance procedure and by
comments, gave the same figures and the same layouts. [runs/](runs/index.rst) records every run,
run record A1 sets release 1.0 against release 1.1, and [the sign-off note](doc/signoff.rst)
says what each check judged and what was not run.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| top die area at most 7,300,000 um2 (goal) | 7,299,955 um2, 4162.08 x 1753.92 um | R6 | closed |
| core clock 8.680 ns, setup at 1.08 V, 125 C, 0.26 ns uncertainty, 5% OCV | partition +1.083 ns, top +0.428 ns | R6 | closed |
| hold at the fast corner with 0.05 ns uncertainty | partition +0.012 ns, top +0.019 ns | R6 | closed |
| flat timing with extracted parasitics across both levels, every mode | every path class closes; setup +0.444 ns (core reset recovery at a slice, func, slow), hold +0.012 ns (memory pin, fast) | own check on R6 | closed |
| one mean clock arrival at the partitions' port registers and the top's facing registers (plan) | within 0.037 ns at slow and fast, all four partitions | own check on R6 | closed |
| partition budgets that hold in all four positions | worst setup +0.571 ns, worst hold +0.080 ns (both at `u_port3`) | own check on R6 | closed |
| request to output latency with 2 lanes, at most 300 cycles | 289 cycles | R6 (testbench `workload`) | closed |
| missed frames, four ports at 192 kHz | 0 | R6 | closed |
| complete BIST run over 20 macros, at most 12,000 cycles, on RTL and netlists | 5,164 cycles; a stuck bit sets its own fail bit on the final netlists | R6 (testbench `bist`, gate simulation, own check) | closed |
| time base into four partitions, equal, at most 4 cycles | 2 cycles into all four | own check on R6 | closed |
| partition utilization 56%, 1.5 times as tall as wide, fixed at RTL freeze | 56.2%, 1002.72 x 1500.66 um die | R6 | closed |
| channels between partitions at most 35 um | 30.24 um | floorplan check in CI, on the floorplan that R6 builds | closed |
| static IR drop within 3% per rail, 1.5% per level | partition 0.034%, top 0.117%, both levels 0.151% | R6, own check | closed |
| sixteen scan chains within 10% of their level's mean | 3 x 1,492 and 4 x 983 flops, all shifted in simulation on the final netlists | own check on R6 | closed |
| partition about 18,000 cells, top about 12,500 of its own | 17,831 and 10,018 synthesized | R6 | closed |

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
- Mutation survivors within the bars: at the top 18 (a BIST write enable stuck at 1 on a
  time-stamp memory) and 108 (port 3's accepted flag), which run record M1 argues as 17 and
  107 to be invisible at the ports, not proved by a tool (the new register file slice moved
  the numbers), and 90 (the BIST drain timer), which only shortens the run to 5,137 cycles.
  The partition's own draw leaves 12 and 17 in the whole draw and 91, 104 and 108 in the
  control draw. The testbench is locked as in release 1.0.
- The register file is proved equal to release 1.0's register for register, but without
  looking for glitches on its clocks and resets.
- The kit's stricter antenna deck was not run on the top's GDS, and the release DRC leaves
  out the kit's extra rules and density. There is no metal fill.
- The hand-off SDC files count their port budgets from a reference register chosen at the
  slow corner, 3 to 12 ps off the mean at the typical and fast corners.
- The reference model was written from the specification before its author read any RTL,
  but in parallel with the RTL, and committed after it.
- make decides what to redo by file dates, not content, so a fresh checkout rebuilds every
  stage, and a changed comment in a flow script redoes the stages after it.
- Repeated code that stays: the three SRAM wrappers (one per kit macro), the similar
  preambles of the two levels' scripts, the partition's antenna rounds beside the top's
  shared ones (the partition's layout is frozen with its scripts), the hand-off copy rules
  and the shift tasks of the scan shift testbench.

## Release 1.1

Commit `a93224e`, signed off in run R6. Each port's registers and the core-domain registers
that face its partition now stand in a slice of the register file above that partition on
one shared bus, the top's scan chains run through narrow columns, and the north strip is
sized by the top's logic: 219.24 um at 41% cell density, where release 1.0 had 408.24 um at
22% (run records X1, T3 and A1). The top's tree is built of the partitions' buffer sizes,
and a fourth ECO round repairs hold in scan shift. `make handoff` builds the package for
chip integration under `build/handoff/` as for release 1.0, and the integration notes give
the new outline and pin spans. Nothing is open. The weaknesses above stand with the
release.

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
| `make ci` | the test command: testbench, mutants and coverage through sign-off on both levels, both levels through placement with their floorplan checks, early sign-off and equivalence |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both, the own checks and the hand-off package; `SIGNOFF_FLAGS=--release` for a release |
| `make handoff` | the hand-off package of both levels under `build/handoff/`, and its constraints read back |
| `make gds-port views-port`, `make gds-top views-top` | each level's GDS, LEF, Liberty per corner, SPEF and netlist |
| `make own-checks`, `make own-checks-bad` | the checks that the sign-off command does not make (flat timing, clock arrival, partition budgets, scan shift, time base, IR per memory, pin order, BIST on the netlists), and each on a bad input |
| `make sim-four-state`, `make test-bist-fault` | the testbench from X in the four-state simulator, and BIST against a memory with a stuck bit |

## Documents

- [Specification](doc/spec.rst) and [interface specification](doc/interface.rst), with the
  register map and the BIST registers
- [Floorplan, clocking and power](doc/floorplan.rst), with the RTL freeze and the outline
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst) and the pin order of [the top](doc/pins/asrc_top.csv)
  and [the partition](doc/pins/asrc_port.csv)
- [Own checks](doc/checks.rst), [partition budgets](doc/budgets.rst), the
  [sign-off note](doc/signoff.rst) and [run records](runs/index.rst)
