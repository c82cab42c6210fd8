Liffey-ASRC sign-off note
=========================

Both levels of the block are signed off by the sign-off command (``signoff``,
version 1.6d), which judges each level alone, with the partition seen from the top through
its LEF abstract, timing views and own sign-off report. Our own checks cover what it leaves
out: timing and clock arrival across both levels, the partition budgets at all four
positions, the scan chains, the time base, the IR drop of each memory, the spare cells, the
pin order, the hand-off constraints, BIST on the final netlists and the top's gated blocks
against release 1.4.

Release 1.5 is an all-layer release over release 1.4. Each level is synthesized, placed and
routed afresh from release 1.5's RTL and judged by its own configuration
(``signoff/asrc_port.toml``, ``signoff/asrc_top.toml``), which holds the locked limits and
release 1.5's power goals. Nothing is held from release 1.4's layouts, so the frozen check
has nothing to judge. Release 1.4's ECO configurations are gone with its variants, and
release 1.4 rebuilds and signs off from its own commit (3a5add9). This note says what was
run for release 1.5, on which commit, with what result, and what was not run or not judged.
Every sign-off figure here comes from the record runs of release 1.5 (run R10): ``signoff
run --record`` of both levels' configurations on one build of commit 07e7003, whose figures
commit 778cc27 records. The release run followed: ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone of commit 778cc27 with an empty build folder gave SIGNOFF PASS at both
levels (30 and 31 checks passed), the own checks, hand-off and simulations passed, and the
GDS of both levels carry the record build's SHA-256. Releases 1.4 (commit 3a5add9, run R9), 1.3 (commit d775794, run R8), 1.2 (commit
1290352, run R7), 1.1 (commit a93224e, run R6) and 1.0 (commit f6d4262, run R3) were signed
off each on its own configurations.

Release 1.6 adds the derivative top layout ``asrc_top_2x2``, judged by its own configuration
(``signoff/asrc_top_2x2.toml``) with the row top's locked limits, modes, testbench, partition
and crossings, and release 1.5's power goals. Its record run (``signoff run --record`` on
one build of commit 25cfa7f, layout D8 of run record T5) gave SIGNOFF PASS with 30 checks
passed and the kit's extra DRC rules; the partition's and the row top's record runs on the
same build repeated their R10 figures. Every own check of the top also runs on the
derivative (``make own-checks-2x2``), with the partition's budgets in its four positions, the
delay simulation of its routed netlist and the four-state and BIST runs on it. The release
run, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit 3690ca4 with an
empty build folder (run R11), gave SIGNOFF PASS at all three levels (30, 31 and 31 checks
passed), the own checks, hand-off and simulations passed, and the three GDS carry the
record build's SHA-256, those of the partition and the row top being run R10's.

Release 1.7 changes the top's register file (run record B3), so both top layouts are built
anew from its netlist; the partition is release 1.5's and rebuilds with run R10's GDS. The
record runs (``signoff run --record`` of all three configurations on one build of commit
a13a289) gave SIGNOFF PASS at each level with 30 checks passed, and commit b808d31 records
the tops' figures; the partition's repeated run R10's. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 2887d25 with an empty build folder and
an empty home folder (run R12; release 1.7 is commit 7df5e18, whose changes since 2887d25
``make signoff`` does not read), gave SIGNOFF PASS at all three levels (30, 31 and 31 checks
passed), the own checks, hand-off and simulations passed, and the three GDS carry the record
build's SHA-256. The checks and their item counts are those of the table below at both tops.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.7, run R12)
     - ``asrc_top`` (row)
     - ``asrc_top_2x2``
   * - setup, worst of every mode at the slow corner
     - +0.759 ns (the core reset's recovery at the BIST controller)
     - +0.854 ns
   * - hold, worst of every mode and corner
     - +0.009 ns (shift, the ``up_mask`` input into the capture register), +0.020 ns in
       func and bist
     - +0.019 ns (func and bist), +0.037 ns in shift
   * - power on the workload, the top's own share
     - 36.76 mW, 5.03 mW
     - 36.33 mW, 4.60 mW
   * - synthesized cells, cell area
     - 7,882 (the top's own), 376,319 um2
     - 7,882, 372,077 um2
   * - static IR drop, worst rail
     - 0.073%
     - 0.101%
   * - mutation check, default draw and control draw caught
     - 29 of 30, 19 of 20 (survivors as in run R10)
     - 29 of 30, 19 of 20

Goals
-----

Both configurations hold every limit of release 1.4 and add release 1.5's power goals,
measured as release 1.4's figures were: sign-off's power check on the whole ``workload``
run at the typical corner, with each partition at the figure of its own run.

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
     - Release 1.4 (run R9)
     - Release 1.5 (run R10)
   * - ``asrc_port`` power
     - at most 10.0 mW
     - 18.75 mW
     - 7.93 mW
   * - ``asrc_top`` power, with its four partitions
     - at most 50.0 mW
     - 97.41 mW
     - 36.53 mW
   * - ``asrc_top`` own share (power less the four partitions)
     - at most 10.0 mW
     - 22.41 mW
     - 4.80 mW

Sign-off command
----------------

Each level ran every check with ``--record``, which writes the main figures into the
committed record (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Check
     - ``asrc_port``
     - ``asrc_top``
   * - ``lock``
     - pass (3)
     - pass (3)
   * - ``design``
     - pass (14)
     - pass (14)
   * - ``bench``
     - pass (16)
     - pass (20)
   * - ``coverage``
     - pass (3)
     - pass (3)
   * - ``mutants``
     - pass (2)
     - pass (2)
   * - ``gatesim``
     - pass (24)
     - pass (24)
   * - ``size``
     - pass (2)
     - pass (2)
   * - ``equiv``
     - pass (6)
     - pass (6)
   * - ``rtl``
     - pass (7)
     - pass (6)
   * - ``structure``
     - pass (6)
     - pass (7)
   * - ``crossings``
     - pass (11)
     - pass (8)
   * - ``frozen``
     - n/a
     - n/a
   * - ``placement``
     - pass (3)
     - pass (3)
   * - ``macros``
     - pass (15)
     - pass (7)
   * - ``grid``
     - pass (7)
     - pass (7)
   * - ``routing``
     - pass (6)
     - pass (6)
   * - ``antenna``
     - pass (1)
     - pass (1)
   * - ``power``
     - pass (4)
     - pass (8)
   * - ``ir``
     - pass (2)
     - pass (2)
   * - ``drc``
     - pass (3)
     - pass (3)
   * - ``lvs``
     - pass (12)
     - pass (10)
   * - ``corners``
     - pass (15)
     - pass (15)
   * - ``parasitics``
     - pass (3)
     - pass (3)
   * - ``slack``
     - pass (57)
     - pass (66)
   * - ``clocks``
     - pass (15)
     - pass (21)
   * - ``electrical``
     - pass (28)
     - pass (28)
   * - ``sdc``
     - pass (33)
     - pass (37)
   * - ``constrained``
     - pass (26)
     - pass (26)
   * - ``exceptions``
     - pass (3)
     - pass (3)
   * - ``rebuilt``
     - n/a
     - n/a
   * - ``levels``
     - n/a
     - pass (1)
   * - ``goals``
     - pass (3)
     - pass (6)
   * - ``faults``
     - n/a
     - n/a
   * - ``record``
     - n/a
     - n/a

Verdicts: SIGNOFF PASS at both levels. An earlier record run of the top, at commit b4d90da,
failed its antenna check on two nets that break the ratio on Metal5 where they reach a
partition's pin: ``test_mode`` at ``u_port0`` (760.75 against at most 200) and a
coefficient write net at ``u_port2`` (686.10). The top's routed antenna repair now puts a
diode beside each such pin. A number is the count of items judged, and n/a means the check had
nothing to judge (nothing frozen, no rebuilt view, no planted fault, at the partition no
hardened block inside, and no comparison with the record in a run that writes it).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asrc_port``
     - ``asrc_top``
   * - setup, worst of every mode at the slow corner
     - +1.335 ns
     - +0.496 ns (release 1.4 +0.106 ns)
   * - hold, worst of every mode and corner
     - +0.034 ns
     - +0.016 ns
   * - synthesized cells
     - 16,052
     - 7,846 (the top's own)
   * - cell area
     - 475,282 um2
     - 376,245 um2
   * - static IR drop, worst rail
     - 0.020%
     - 0.051%
   * - request to output latency, missed frames, BIST run
     - 289 cycles, 0, 5,164 cycles from an AXI write
     - 289 cycles, 0, 5,164 cycles from an AXI write
   * - mutation check, default draw and control draw caught
     - 27 of 30, 17 of 20
     - 29 of 30, 19 of 20

What the sign-off command did not judge, as its own notes say:

* The SRAM macros are black boxes in DRC and LVS. They are the kit's cells, and the top
  sees the partition as a black box that passed its own run.
* DRC ran the kit's deck with its extra rules, 862 rules on each level. A run with
  ``--release`` leaves the extra rules out for a design of over 10,000 cells. Metal density
  was not checked, and fill is cells only (no metal fill).
* Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave the scan outputs out.
  The RTL comparison of the partition rests 144 of its 14,646 compare points on 20,000
  random cycles rather than a proof (the MAC lanes' lower products).
* Crossings are judged by structure. The shift mode was not searched, and the rate
  increment registers are static by a listed reason, not by proof. ``test_mode`` is held by
  case analysis in every mode, so its fall into the exit flip-flops is no crossing there,
  and an entry that names it matches nothing and fails. The testbench's exits and
  ``make exit-probes`` cover that synchronizer.
* Power comes from the workload run without cell delays, so glitch power is left out. The
  workload runs the stream clocks slower than the func mode signs them off.
* The IR drop is static, with ideal supplies on the level's own supply pins.
* The testbench holds the exits from test mode as phases of its ``tester`` run, because
  the design check allows 12 runs. It sees the exit at the top's core and AXI domains only.
* The testbench, mutation check, coverage and gate simulation run each memory macro as the
  kit's behavioural core inside the project's module of the macro's pins, with a fault
  module that corrupts chosen words only in the ``tester`` run (run record M3). The gate
  simulation starts every netlist from three random states and from all ones, which the
  gates' reset terms serve (Liffey-ASRC specification, section Clock gating).
* The mutation check passed both draws at both levels and lists eight survivors. Five have
  a test or proof of their own. Channel 5's select compare inverted (partition) and port
  3's ``cfg_select[17]`` stuck at 0 (top) fail ``make config-follow``, and
  ``proof-coef-write``, ``proof-stamp-ring`` and ``proof-update-strobe`` show that the
  coefficient write enable without its read term, the stamp address bit inverted and
  ``u_port3.taken`` inverted in ``accepted_any`` change no output. The collar's ``data``
  stuck at 0, and ``stream_toggle`` and the collar's ``bist_en`` without reset, have none in
  this release.

Own checks
----------

``make own-checks`` ran on the row layout and the sign-off runs of release 1.7's release run
(run R12); the table gives its figures. The note Liffey-ASRC checks beyond sign-off gives
each check's rule and bad case, and the derivative's figures. The tests of the clock gates,
the configuration pins, BIST after an idle period, the resets alone, the test-mode exit in
every domain and the coefficient writes through a core reset, and the mutant proofs, run on
the RTL in CI with their bad cases.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing (``flat-timing``)
     - PASS
     - every class, mode and corner; worst setup +0.763 ns (the core reset's recovery at
       the BIST controller, func, slow), worst hold +0.003 ns (``s_axi_rdata[29]``'s
       register to its port, shift, fast), R8 hold +0.086 ns, R9 read +1.462 ns, E5
       release by the second exit flip-flops +1.033 ns setup (func, slow) and +0.299 ns hold
       (func, fast)
   * - clock arrival (``clock-arrival``)
     - PASS
     - largest offset +0.032 ns (``u_port3``, fast), AXI root +0.002 ns (slow) and
       -0.002 ns (fast), limit 0.050 ns
   * - partition budgets (``partition-budgets``)
     - PASS
     - worst setup +0.983 ns (test pins, ``u_port2``, func, slow), worst hold +0.086 ns
       (north inputs, ``u_port0``, func, fast)
   * - scan shift (``scan-shift``)
     - PASS
     - partition 3 x 1,492 flops, top 987, 987, 987, 986 and 12 x 1,492, each shifted after
       exactly its length
   * - time-base latency (``timebase-latency``)
     - PASS
     - 2 stages into all four partitions, at most 4
   * - IR drop per memory and level (``ir-per-macro``)
     - PASS
     - both levels 0.093% (VDD) and 0.080% (VSS), worst memory pin 0.001%
   * - spare cells (``spare-cells``)
     - PASS
     - partition 288 cells in 16 groups, top 504 in 28, each as placed, fixed and free, the
       lists as written from these layouts
   * - pin order (``pin-order-check``)
     - PASS
     - 880 partition pins and 1,369 top pins as committed
   * - BIST on the final netlists (``test-bist-fault-netlist``)
     - PASS
     - a stuck cell in ``u_port0.u_stamp``, ``u_port1.u_coef_odd`` and ``u_port3.u_hist1``
       sets exactly ``BIST_FAIL`` bit 4, 8 and 16, 5,164 cycles each; the kit's model fails
       the first expectation
   * - top blocks against release 1.4 (``proof-release-top``)
     - PASS
     - register file, capture and BIST controller equal to release 1.4's at every output
       from reset, proved by signal correspondence

The same release run built the hand-off package with its 27 SDC read-backs (``make
handoff``) and ran the four-state testbench and the BIST fault on the RTL (``make
sim-four-state test-bist-fault``), which all passed. The bad cases (``make own-checks-bad
own-checks-bad-2x2``) ran on the same build afterwards (run record R12).

Estimates
---------

The memories' timing, power and pin data come from the kit's SRAM views, which are
abstract: every figure that rests on them is an estimate. These are the read time of the
coefficient memories (review case R9), hold at the memory data pins, the memories' share of
the power, and the IR drop at the memory pins. The kit's memory model also has no fault, so
the BIST fault tests use a memory model of our own with one stuck cell.

Not run
-------

* The row layout's delay simulation (``make delay-sim``) is not part of ``make signoff``;
  the derivative's is, in ``make own-checks-2x2``. Both ran on release 1.7's netlists (run
  record R12), at slow and fast only, without the OCV derate, with every fall of
  ``test_mode`` at least 15 ns before the next core edge.
* No ATPG or fault coverage for scan. The scan shift simulation shows every chain shifts.
  With ``scan_en`` on every gate's test enable, scan clocks every register and tests no
  gate's functional enable. A gate held open can pass every functional test, as the output
  register's does in the testbench (Liffey-ASRC checks beyond sign-off, section Clock gate
  edges).
* The exit flip-flops are in no chain and are cleared while ``test_mode`` is 1, and the AND
  sits behind the test-mode mux, so scan tests none of them. Faults that only leaving test
  mode shows: either exit flip-flop's output stuck at 1, the clear stuck inactive and the
  AND's exit input stuck at 1 each shorten or remove the hold, and the domain can leave
  reset early with stale stages. Faults that keep a domain in reset for good once test mode
  is left, or after power-up: either output stuck at 0, the first flip-flop's data tie stuck
  at 0, the clear stuck active and the AND's output stuck at 0. The second kind fails every
  testbench run. The testbench's exits see the first kind at the top's domains, and the exit
  probes see it in every domain, on the RTL with ``make exit-probes`` and on the netlists in
  the delay simulation. On silicon only a functional test after leaving test mode shows
  either kind.
* The register file proof with the equivalence checker's glitch rule ends undecided on the
  handshake between the AXI and core domains (run record G1) and is not in CI.
* The strict antenna deck (``make antenna-strict``) and the stops of the ECO stage (``make
  eco-stops``) are not part of ``make signoff``. Release 1.5 has no change list, so the
  stage meets this release's layout only in its stops, with a test change of its own.
