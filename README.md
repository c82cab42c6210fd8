# Liffey-ASRC

Liffey-ASRC is the multi-sink audio clock regenerator and mixer of a four-port DisplayPort
MST docking splitter, in IHP SG13G2 at 115.2 MHz. It takes one 8-channel, 24-bit LPCM
stream and makes a separately rate-converted, mixed copy for each of four HDMI ports, with
each port's N and CTS values. The top level `asrc_top` holds four placements of one
hardened partition `asrc_port`, each with five SRAM macros, memory BIST and scan.

![Routed top level asrc_top](doc/images/asrc_top_routed.png)

The routed top (4162.08 x 1753.92 um): the four partitions in a row, the top's logic in the
north strip, port pins on the south edge under each partition and test pins on the west
edge, as laid out for release 1.7 (run R12). The picture comes from `make picture-final-top`,
reduced to 1,200 pixels.

## Status

Release 1.7 is commit `7df5e18` (run R12). It mends a coefficient write that a core reset
cut after its OKAY: the register file now issues such a write again once the reset ends
(interface specification, section Conflicts, "AXI during a core reset"; run record B3), and
both top layouts are built anew from that RTL, the derivative with a second level of reset
buffers (run record T6). One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
gives SIGNOFF PASS for the partition, the row top and the derivative, the own checks of all
three pass, and the hand-off package builds. Run R12 ran on commit `2887d25`. The commits
up to `7df5e18` change only code that four own testbenches share and two proof harnesses,
which `make signoff` does not read; the harnesses changed because CI failed
`proof-coef-regs` at `2887d25` (run record B3, section The coefficient load proofs). The partition rebuilds with run R10's GDS
SHA-256: release 1.5's partition of commit `778cc27` is unchanged, and the tops of release
1.7 place it. Nothing is pending. Later commits change documents and the formal proofs'
time limit.

The table gives the row top and the partition. The partition's figures come from run R10,
repeated by runs R11 and R12, and the row top's from run R12, unless a row names another
run. The [release notes](doc/releases.rst) give every release with its commit and run and
what it changed, [runs/](runs/index.rst) records every run, and [the sign-off
note](doc/signoff.rst) says what each check judged and what was not run.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| partition power at most 10.0 mW on the workload, typical corner (goal) | 7.93 mW: sequential 3.94, clock tree 2.22, combinational 0.92, memories 0.85 | R10, W1 | closed |
| top power at most 50.0 mW, its own share at most 10.0 mW (goals) | 36.76 mW, own share 5.03 mW: sequential 2.13, clock tree 2.77, combinational 0.13 | R12 | closed |
| clock gates with the kit's test-enabled gate, each enable its group's load condition | partition 62 gates over 4,165 of 4,480 flip-flops, top 69 over 3,591 of 3,951 (spares aside); every gate's edges equal its group's load condition in 7 runs, 317 gates | R10, R12, own test `gate-edges` | closed |
| clock-gating setup and hold in every mode at slow and fast | partition setup +1.913 ns, hold +0.257 ns, 0.58 ns above its worst path (R10); top setup +1.124 ns, hold +0.375 ns in flat timing, 0.36 ns above its worst path, which is no gate's (R12) | R10, R12 | closed |
| top die area at most 7,300,000 um2 (goal) | 7,299,955 um2, 4162.08 x 1753.92 um | R10 | closed |
| core clock 8.680 ns, setup at 1.08 V, 125 C, 0.26 ns uncertainty, 5% OCV; top no worse than release 1.4's +0.106 ns | partition +1.335 ns (R10), top +0.759 ns (the core reset's recovery at the BIST controller) | R10, R12 | closed |
| hold at the fast corner with 0.05 ns uncertainty | partition +0.034 ns (R10), top +0.009 ns (shift, the `up_mask` input into the capture register), +0.020 ns in func and bist | R10, R12 | closed |
| flat timing with extracted parasitics across both levels, every mode | every path class closes; setup +0.763 ns (the core reset's recovery at the BIST controller, func, slow), hold +0.003 ns (a register to a top output port, shift, fast); the release by the second exit flip-flops +1.033 ns setup, +0.299 ns hold | own check on R12 | closed |
| one mean clock arrival at the partitions' port registers and the top's facing registers (plan) | within 0.032 ns at slow and fast, all four partitions | own check on R12 | closed |
| AXI clock root within 50 ps of the core tree (plan) | +0.002 ns slow, -0.002 ns fast on sign-off's extraction | own check on R12 | closed |
| partition budgets that hold in all four positions | worst setup +0.983 ns (`u_port2`, test pins), worst hold +0.086 ns (`u_port0`, north inputs) | own check on R12 | closed |
| request to output latency with 2 lanes, at most 300 cycles | 289 cycles | R10, R12 (testbench `workload`) | closed |
| missed frames, four ports at 192 kHz | 0 | R10, R12 | closed |
| complete BIST run over 20 macros, at most 12,000 cycles, on RTL and netlists | exactly 5,161 cycles from the accepted start (5,164 from an AXI write), also after 8,000 idle cycles; words corrupted in chosen macros set exactly their fail bits | R10, R12 (testbench `bist`, `tester`, gate simulation, own checks) | closed |
| time base into four partitions, equal, at most 4 cycles | 2 cycles into all four | own check on R12 | closed |
| partition utilization 56%, 1.5 times as tall as wide, fixed at RTL freeze | 55.6% with spare cells at the end, 54.4% placed before the tree, 1002.72 x 1500.66 um die | R10 | closed |
| spare cells in both levels for a metal-only fix (plan) | partition 288 cells in 16 groups, top 504 in 28 groups, all free, fixed from placement to the end | own check on R12 | closed |
| test-mode exit: each domain in reset for 2 to 3 of its clock edges after `test_mode` falls, whatever scan left (specification, section Scan) | 2 edges in all ten domains on the RTL (own test `exit-probes`, which fails on a partition exit one edge short) and on the routed netlists at zero delay, slow and fast; the top's domains in the testbench's `tester` run | R12, own tests | closed |
| channels between partitions at most 35 um | 30.24 um | floorplan check in CI | closed |
| static IR drop within 3% per rail, 1.5% per level | partition 0.020%, top 0.073%, both levels 0.093% | R12, own check | closed |
| sixteen scan chains within 10% of their level's mean | 3 x 1,492 and 4 x 986 to 987 flops, all shifted in simulation on the final netlists | own check on R12 | closed |
| partition about 18,000 cells, top about 12,500 of its own | 16,052 and 7,882 synthesized | R10, R12 | closed |

The derivative layout `asrc_top_2x2`, from run R12 (layout D11 of run record T6):

| Target (specification) | Measured | State |
|---|---|---|
| die area at most 7,300,000 um2 (goal), column channel at most 35 um | 7,297,530 um2, 2096.16 x 3481.38 um; 30.24 um between the columns | closed |
| top power at most 50.0 mW, its own share at most 10.0 mW (goals) | 36.33 mW, own share 4.60 mW: sequential 2.09, clock tree 2.40, combinational 0.11 | closed |
| setup at the slow corner, hold at the fast corner | +0.854 ns; hold +0.019 ns in func and bist, +0.037 ns in shift (a slice's coefficient address into the BIST controller) | closed |
| flat timing with extracted parasitics across both levels, every mode | setup +0.857 ns (in2reg, func, slow), hold +0.019 ns (reg2reg, func, fast) | closed |
| one mean clock arrival at the partitions' port registers and the top's facing registers, AXI root within 50 ps | within 0.031 ns (`u_port3`, fast); AXI root -0.032 ns slow, +0.006 ns fast | closed |
| global route without overflow, routed cut counts (design review F3) | no overflow at 21% of the resources; 1,108 nets through the west column, 55% of its tracks, no pin net among them | closed |
| a TopMetal2 supply pair in each pin strip (design review F1), IR within 1.5% per level | pairs at a pitch of 50.70 um, one in each pin strip; top 0.101%, both levels 0.121% | closed |

The derivative gives up four row rules of the specification, which the row layout meets:
the four partitions in a row, the upstream input and AXI on the north edge, every port on
the south edge, and partitions at most 35 um apart. Its rows stand 419.58 um apart across
the strip that holds the top's logic, and its upstream, AXI and test pins can reach that
strip only from its west end (design review F2).

The memories' timing, power and hold figures rest on the kit's SRAM views, so they are
estimates.

The size check's ceiling is 1.5 times the cells that the specification's limits plan,
36,000 for the partition and 25,000 for the top, which is twice each level's estimate. Both
levels, the partition with two MAC lanes, lie below the estimates of about 18,000 and
12,500 of the top's own, because the clock gates took out the hold muxes of the gated
groups. The specification states the synthesized sizes, and no logic is added to reach an
estimate.

Known weaknesses, none failing a check:

- The row top's hold margin is +0.009 ns at the fast corner in shift, on the `up_mask`
  input into the capture register, against +0.016 ns in release 1.6, and flat timing finds
  +0.003 ns in shift from a register to a top output port. Hold repair puts 150 delay cells
  into the top (184 in release 1.6, 77 in release 1.4), because the gated leaves of the
  register file and the facing registers reach their flip-flops up to a gate's delay after
  the free leaves of their sources. The worst partition clock offset is +0.032 ns against
  0.050 ns.
- The top's worst clock-gating check, at `u_mbist.g_port[3].u_bus_gate` (+1.124 ns in flat
  timing), lies 0.36 ns above the level's worst path. The specification keeps a register
  whose enable path lies within 0.5 ns of the worst on the free clock, a rule applied to the
  gate list on release 1.5's placed design, when the worst path stood at +0.496 ns and this
  gate's check at +1.336 ns. No gate is the worst path, and the list was not revisited.
- The AXI root's copy of the tree's path is trimmed on extracted wires in the clock balance
  rounds; its place depends on the layout, and a later layout change needs the own
  clock-arrival check.
- The tops' routed antenna repair puts a diode beside each partition pin whose net the
  router's repair cannot mend, from the second check on in the row layout and from the first
  in the derivative. Release 1.6's row layout had two, on `test_mode` and a coefficient
  write; in release 1.7's layouts the router's own repair left no routed violation, so
  neither top has one. Its first version left 4 nets only partly annotated in sign-off's
  extraction because the diodes' names held a bus pin's bare brackets (run record X3); the
  names no longer hold brackets. The strict antenna deck of run record X2, in neither CI
  nor `make signoff`, found no marker on release 1.7's two tops (run R12) or on the
  partition's GDS (run R10).
- Sign-off's testbench sees the test-mode exit bound only at the top's domains; the own
  test `exit-probes` counts all ten domains on the RTL, and the delay simulation on the
  routed netlists. The exits are the last phases of the `tester` run and not runs of their
  own, because the design check allows 12 runs. Every fall of `test_mode` in simulation lies
  at least 15 ns before a core edge, so no domain reaches the upper bound of 3 edges.
- At the fall of `test_mode` every domain's reset asserts at once through the AND, and a
  gate that opens in its group's reset opens with it: the delay simulation of the row
  layout shows one setup violation in the exit, at the AXI read data gate's enable at the
  fast corner, counted as expected. The exit flip-flops,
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
- Sign-off's default mutation draws still list the partition's 0 (`rtl/asrc_bist_port.sv:63`,
  `u_bist.data` stuck at 0), 19 (`rtl/asrc_port.sv:642`, `!interp_coef_read` stuck at 1 in
  the even coefficient write enable) and 28 (`rtl/asrc_ncts.sv:73`, `u_ncts.stream_toggle`
  without reset) as survivors of runs R10 and R12, since sign-off counts its own testbench
  alone. The
  own tests `bist-stuck-cells` and `coef-load-guard` fail on 0 and 19, and
  `proof-stream-toggle` proves that 28 changes no output while the stream clock is slower
  than the core clock, as the specification requires (run record M4).
- Of the other survivors of runs R10 and R12, numbered as in those runs, all but one are
  answered. The
  partition's 99 (`rtl/asrc_port.sv:211`, channel 5's `cfg_select` compare inverted in
  `channel_load`) and the top's 0 (`rtl/asrc_cfg_slice.sv:226`, port 3's `cfg_select[17]`
  stuck at 0) are caught by the own test `config-follow`. The top's 110
  (`rtl/asrc_port.sv:566`, `u_port3.taken` inverted where `accepted_any` is set) and the
  partition's 109 (`rtl/asrc_ncts.sv:196`, `stamp_address[2]` inverted in its increment)
  change no output, as `proof-update-strobe` and `proof-stamp-ring` show. The partition's
  102 (`rtl/asrc_bist_port.sv:92`, the collar's `bist_en` without reset) has no test.
- The derivative's worst clock offset is +0.031 ns against 0.050 ns: the top's tree grows
  2.33 times from fast to slow up to the facing registers and the partition's path 2.26
  times, so the port registers come early at slow and late at fast whatever the chain.
- The derivative's core tree has its first branch buffer at (930.2, 1712.3) um, 118 um west
  of the strip's centre, because the west logic holds a quarter of the registers. Its cut
  at the west logic's edge carries 1,541 nets on 1,998 tracks (77%), and global routing
  found that area the tightest (122% of what detailed routing can fill) though without
  overflow.
- The derivative closes recovery of the core reset only with a second level of reset
  buffers under its trunks (run record T6): with one level, repair buffered a trunk's 200
  loads as a chain, and the same RTL missed by 0.46 ns in one placement and closed in
  another.
- The own test `coef-write-reset` (run record B3) moves all four partitions' resets
  together, so no case shows one port with the new coefficient word and another with the
  old, which an AXI reset that meets an owed write allows (interface specification, section
  Conflicts). Between the second write's issue and its arrival it accepts either word after
  an AXI reset, where the RTL gives the new one. It cannot show that holding `awready`,
  `wready` and `arready` low until the second write is done is needed: without the hold-off
  every case still passes, by one core edge.
- The proof of the gated register file against release 1.4's holds the core reset off for
  the four core edges after a coefficient write's issue, where release 1.4 loses the write,
  so a core reset in that window is not compared.
- The sign-off testbench drops a port's pending sample instants when the response to the
  write that enables the port returns, two core edges after the enable reaches the
  partition. It passes because no instant falls in those edges; a register file that
  answered that write later would fail its `coef` run with no fault in the design (run
  record B3). The testbench is locked.
- `proof-coef-regs` runs the AXI clock at exactly half the core clock and releases each
  reset at an edge of its clock, as the interface specification gives them; with both
  clocks free and a core reset released between two core edges it fails, since the second
  write after the reset then meets a `COEF_CTRL` write that the 2:1 clocks rule out (run
  record B3).
- The formal proofs give PDR 1,800 s each. `proof-update-strobe` takes about 93 s on an
  idle machine, and ended undecided after 600 s, the earlier limit, in one CI run that
  shared the machine with a layout run; an undecided proof fails CI, as it must.
- Other draws, untuned (run record M3, release 1.3): four of the eight missed the whole
  draw's bar of 26 then; they were not drawn again for this release.
- Sign-off simulates each memory macro as the kit's behavioural core inside the project's
  own module of the macro's pins with a fault module beside it (run record M3).
- The gated register file, capture and BIST controller are proved equal to release 1.4's at
  their ports from reset with `scan_en` low and the AXI clock as the core clock's ideal
  synchronous half (`make proof-release-top`). The register file's own proof against its
  RTL remains, and the equivalence checker's glitch rule leaves it undecided on the AXI to
  core handshake (run record G1).
- The delay simulation covers slow and fast but not the typical corner or the OCV derate,
  and its control outputs are judged in functional cycles only, since in shift the output
  registers carry the chains' contents.
- The release DRC leaves out the kit's extra rules and density; the record runs ran the
  extra rules and passed, and density was not checked. There is no metal fill, and no ATPG.
- Repeated code that stays: the three SRAM wrappers, the three memory models of the
  testbench and the three stuck-cell wrappers, the similar preambles of the two levels'
  scripts, the hand-off copy rules, the shift tasks of the scan shift testbench, the port
  declarations and partition instance that each proof harness under `formal/` writes out
  again (the three proofs against release 1.4 among them), the own testbenches' shared
  instance against the locked testbench's, the AXI tasks of the BIST-idle and
  configuration testbenches, which the coefficient guard testbench repeats, the match against
  the unswapped patterns in the scan insertion and the floorplan checks, the two port starts
  of the `tester` run, the derivative's floorplan preamble and its power grid's supply and
  partition-grid lines beside the row layout's, and the coefficient reset testbench's
  probe of each port's coefficient macros, one line for each partition instance, since
  their names cannot be indexed.

## Building

The flow runs on the installed tools: the sign-off command `signoff` (required; it is the
project's sign-off), the synthesis, layout, simulation and equivalence tools listed in
[tools/](tools/README.rst) with their versions and steps, OpenROAD, Yosys, Verilator and
KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`. Build products go to `build/`, which may
be a link to a cache. make redoes a stage only when the content of one of its inputs changes,
not its date (run record C1), so a build folder copied from an earlier run of the same commit
is used as it stands. Rebuilds by content track no recipe text, make variable, tool version
or kit file, so a change of those needs the level's build cleaned
(`make clean-port clean-top`).

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, mutants and coverage through sign-off on both levels, the partition and both top layouts through placement with their floorplan checks and early sign-off, equivalence, the register file proof, the top's gated blocks against release 1.4, the mutant proofs and the own tests of the gates, exit, configuration, BIST and coefficient writes through a reset, each with its bad case |
| `make signoff` | the partition, the row top and the derivative from a clean checkout to GDS, the sign-off command on each, the own checks, the hand-off package, and the four-state and BIST fault runs; `SIGNOFF_FLAGS=--release` for a release |
| `make gds-top-2x2`, `make signoff-top-2x2`, `make own-checks-2x2` | any top target for the derivative layout (`TOP_LEVEL=asrc_top_2x2`), and the own checks of its top level with their bad cases in `own-checks-bad-2x2` |
| `make handoff` | the hand-off package of the partition and both tops under `build/handoff/`, the derivative's under its own cell name, and its constraints read back |
| `make gds-port views-port`, `make gds-top views-top` | each level's GDS, LEF, Liberty per corner, SPEF and netlist |
| `make own-checks`, `make own-checks-bad` | the checks that the sign-off command does not make (flat timing, clock arrival with the AXI root, partition budgets, scan shift, time base, IR per memory, spare cells, pin order, BIST on the netlists, the top's gated blocks against release 1.4), and each on a bad input |
| `make sim-four-state`, `make test-bist-fault` | the testbench from X in the four-state simulator, and BIST against a stuck cell in each memory kind |
| `make delay-sim`, `make delay-sim-probes-bad` | the routed netlists of both levels simulated with delays at slow and fast against the zero-delay run, with the test-mode exits counted in every domain at probes found in the netlists, and the probe search on two bad netlists |
| `make gate-edges exit-probes config-follow bist-idle bist-stuck-cells coef-load-guard coef-write-reset`, each with `-bad`, and `make reset-alone-bad` | the clock gates' edges against their load conditions, the test-mode exit in all ten domains, the configuration registers at the partitions' pins, BIST from the pin after idle periods, BIST against cells stuck at 0 and at 1, coefficient loads forced onto the partition pins during filter reads, coefficient writes met by a core reset 0 to 8 core edges after their handshake and by AXI resets around the write that the reset owed, and the testbench's reset runs on copies loaded by the write alone (in CI) |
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
- [Integration notes](doc/integration.rst) and the pin order of [the top](doc/pins/asrc_top.csv),
  [the derivative](doc/pins/asrc_top_2x2.csv) and [the partition](doc/pins/asrc_port.csv)
- [Own checks](doc/checks.rst), partition budgets in [the row top](doc/budgets.rst) and
  [the derivative](doc/budgets_2x2.rst), the
  [sign-off note](doc/signoff.rst) and [run records](runs/index.rst)
- [Release notes](doc/releases.rst), every release with its commit, run and changes
