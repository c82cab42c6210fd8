# Liffey-ASRC

Liffey-ASRC is the multi-sink audio clock regenerator and mixer of a four-port DisplayPort
MST docking splitter, in IHP SG13G2 at 115.2 MHz. It takes one 8-channel, 24-bit LPCM
stream and makes a separately rate-converted, mixed copy for each of four HDMI ports, with
each port's N and CTS values. The top level `asrc_top` holds four placements of one
hardened partition `asrc_port`, each with five SRAM macros, memory BIST and scan.

![Routed top level asrc_top](doc/images/asrc_top_routed.png)

The routed top (4162.08 x 1942.92 um): the four partitions in a row, the top's logic in the
north strip, port pins on the south edge under each partition and test pins on the west
edge. The picture comes from `make picture-final-top`, reduced to 1,200 pixels.

## Status

Both levels give SIGNOFF PASS in their whole sign-off runs, S1 for the partition and S2 for
the top, and the project's own checks pass on those layouts. One item of the flat timing
across both levels stays open (below and in [signoff/pending](signoff/pending)). Figures
come from the runs named in the table, which [runs/](runs/index.rst) records, on the layout
of commit `3705256` with the RTL frozen at `fe3d216`; the own checks ran at `f36bd9c`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| core clock 8.680 ns, setup at 1.08 V, 125 C, 0.26 ns uncertainty, 5% OCV | partition +1.083 ns, top +0.201 ns | S1, S2 | closed |
| hold at the fast corner with 0.05 ns uncertainty | partition +0.012 ns, top +0.094 ns | S1, S2 | closed |
| flat timing across both levels, every mode, slow and fast, register and memory paths | setup +0.296 ns, hold +0.012 ns | own check on S1 and S2 | closed |
| flat timing of the top's port paths | `scan_out[3]` -0.181 ns in func at the slow corner | own check on S1 and S2 | open |
| request to output latency with 2 lanes, at most 300 cycles | 289 cycles | S1, S2 (testbench `workload`) | closed |
| missed frames, four ports at 192 kHz | 0 | S1, S2 | closed |
| complete BIST run over 20 macros, at most 12,000 cycles, on RTL and netlists | 5,164 cycles | S1, S2 (testbench `bist`, gate simulation) | closed |
| time base into four partitions, equal, at most 4 cycles | 2 cycles into all four | own check | closed |
| partition utilization 56%, 1.5 times as tall as wide | 56.2%, 1.5005 | S1 | closed |
| channels between partitions at most 35 um | 30.24 um | S2, floorplan check | closed |
| static IR drop within 3% per rail, 1.5% per level | partition 0.034%, top 0.19%, both 0.22% | S1, S2, own check | closed |
| sixteen scan chains within 10% of their level's mean | 3 x 1,492 and 4 x 983 flops, all shifted in simulation | own check | closed |
| partition about 18,000 cells, top about 12,500 of its own | 17,831 and 9,718 synthesized | S1, S2 | closed |

The memories' timing, power and hold figures rest on the kit's SRAM views, so they are
estimates.

The flat check takes the port budgets' mean clock arrival over the registers of both
levels, which puts two scan outputs 0.18 and 0.16 ns short in func mode, while the top's own
sign-off, which takes it over the top's registers, gives +0.201 ns. The flat check reports
port paths without judging them, and the item stays open.

The specification's limits plan 36,000 cells for the partition and 25,000 for the top. These
are the base of the size check's ceiling (1.5 times the plan), set at twice each level's
estimate because synthesis settings alone move a count by about half. Against the estimates
themselves, of about 18,000 per partition and 12,500 of the top's own, the project counts
17,831 cells for the partition with two MAC lanes and 9,718 for the top. The top's estimate
was high, so the specification now states its synthesized size, and no logic is added to
reach the estimate.

Known weaknesses, none failing a check:

- The top's facing registers are clocked 0.21 to 0.27 ns later than the partitions' port
  registers at the slow corner, where the plan asks for the same mean arrival. Every slack
  across the boundary is positive.
- Hold repair on the top added 3,649 buffers, and the cause is not yet examined.
- The top carries 2,284 antenna diodes at the partitions' inputs, because the partition's
  abstract gives no antenna values for its gates.
- The top's mutation check leaves one survivor in its whole draw, a BIST write enable stuck
  at 1 on a time-stamp memory, which no port can observe with the kit's memory models, and
  three in its control draw. The bars are met in both.

## Building

The flow runs on the installed tools: the sign-off command `signoff` (required; it is the
project's sign-off), the synthesis, layout, simulation and equivalence tools listed in
[tools/](tools/README.rst) with their versions and steps, OpenROAD, Yosys, Verilator and
KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`. Build products go to `build/`, which may
be a link to a cache.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, mutants and coverage through sign-off on both levels, both levels through placement with their floorplan checks, early sign-off and equivalence |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both, then the own checks |
| `make gds-port views-port`, `make gds-top views-top` | each level's GDS, LEF, Liberty per corner, SPEF and netlist |
| `make own-checks`, `make own-checks-bad` | the checks that the sign-off command does not make, and each on a bad input |
| `make sim-four-state`, `make test-bist-fault` | the testbench from X in the four-state simulator, and BIST against a memory with a stuck bit |

## Documents

- [Specification](doc/spec.rst) and [interface specification](doc/interface.rst), with the
  register map and the BIST registers
- [Floorplan, clocking and power](doc/floorplan.rst), with the RTL freeze and the outline
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst) and the pin order of [the top](doc/pins/asrc_top.csv)
  and [the partition](doc/pins/asrc_port.csv)
- [Own checks](doc/checks.rst) and [run records](runs/index.rst)
