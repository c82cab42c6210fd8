Liffey-ASRC sign-off note
=========================

Both levels of the block are signed off by the sign-off command (``signoff``,
version 1.6d), which judges each level alone, with the partition seen from the top through
its LEF abstract, timing views and own sign-off report. Our own checks cover what it leaves
out: timing and clock arrival across both levels, the partition budgets at all four
positions, the scan chains, the time base, the IR drop of each memory, the spare cells, the
pin order, the hand-off constraints and BIST on the final netlists.

Release 1.4 is a metal-only ECO on release 1.3, so what is signed off is each level's ECO
variant, judged by its ECO configuration (``signoff/asrc_port_eco.toml``,
``signoff/asrc_top_eco.toml``). Each holds the locked limits, a ``[frozen]`` table whose start
is release 1.3's routed layout as make rebuilds it, and the ECO's own goals. Release 1.3's
layouts are rebuilt with R8's SHA-256 and not judged again. This note says what was run for
release 1.4, on which commit, with what result, and what was not run or not judged. Every
figure here comes from run R9 (``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 3a5add9 with an empty build folder) unless it names another run. Releases 1.3 (commit
d775794, run R8), 1.2 (commit 1290352, run R7), 1.1 (commit a93224e, run R6) and 1.0 (commit
f6d4262, run R3) were signed off in the same way, each on its own configurations.

Sign-off command
----------------

Each level ran every check with ``--release``, which also compares the main figures with
the committed record (``runs/signoff.csv``) and allows no open item.

.. list-table::
   :header-rows: 1

   * - Check
     - ``asrc_port-eco``
     - ``asrc_top-eco``
   * - ``lock``
     - pass (1)
     - pass (1)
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
     - pass (10)
     - pass (10)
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
     - pass (7)
     - pass (9)
   * - ``faults``
     - n/a
     - n/a
   * - ``record``
     - pass (19)
     - pass (19)

Verdicts: ``asrc_port-eco`` PASS, ``asrc_top-eco`` PASS, both with ``--release``. A number is
the count of items judged; n/a means the check had nothing to judge (no rebuilt view, no
planted fault, and at the partition no hardened block inside). The frozen check compared
each ECO variant with release 1.3's DEF as make rebuilt it: base layers, outline, pins, pin
order and the six held layers (Metal5, Via4, TopMetal1, TopVia1, TopMetal2, TopVia2) with no
change on either level, no cell added, removed, resized or moved, and 22 nets rerouted in
the partition and 18 at the top. The goals hold the ECO's own targets on those figures.

What the sign-off command did not judge, as its own notes say:

* The SRAM macros are black boxes in DRC and LVS. They are the kit's cells.
* DRC ran the kit's main deck. Its extra rules are left out for a release of over 10,000
  cells, and metal density was not checked. The record runs before the release (commit
  f68c985, the same layouts) ran the extra rules too, and passed. Fill is cells only (no
  metal fill).
* Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave the scan outputs out.
  The RTL comparison of the partition rests 148 of its 14,634 compare points on 20,000
  random cycles rather than a proof (the MAC lanes' lower products).
* Crossings are judged by structure. The shift mode was not searched, and the rate
  increment registers are static by a listed reason, not by proof. ``test_mode`` is held by
  case analysis in every mode, so its fall into the exit flip-flops is no crossing there;
  an entry that names it matches nothing and fails. The testbench's exits and the delay
  simulation (run record G2) cover that synchronizer.
* Power comes from the workload run without cell delays, so glitch power is left out. The
  workload runs the stream clocks slower than the func mode signs them off.
* The IR drop is static, with ideal supplies on the level's own supply pins.
* The testbench is release 1.3's with the exits from test mode added as phases of the
  ``tester`` run, because the design check allows 12 runs. It sees the exit at the top's
  core and AXI domains only (run record B2).
* The testbench, mutation check, coverage and gate simulation run each memory macro as the
  kit's behavioural core inside the project's module of the macro's pins, with a fault
  module that corrupts chosen words only in the ``tester`` run (run record M3). The
  mutation check's report lists top 108 and partition 12, 17 and 104 as survivors, which
  have proofs that they change no output (run record M2). Other draws (``--seed 2`` to
  ``--seed 5``) leave more survivors, and four of the eight miss the whole draw's bar (run
  record M3).
* The register file of release 1.1 is proved equal to release 1.0's register for register
  (``make regs-equivalence``). With the checker's glitch rule on, the proof ends undecided
  on the handshake between the AXI and core domains (run record G1).

Own checks
----------

``make own-checks`` ran on the ECO variants and sign-off runs of R9. The note Liffey-ASRC
checks beyond sign-off gives each check's rule and bad case. The mutant proofs run in CI.
The delay simulation of the exit ran on release 1.4's ECO netlists (run record G2). The
register file proof with the glitch rule ran on release 1.1's RTL (run record G1) and was
not run again.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing (``flat-timing``)
     - PASS
     - every class, mode and corner; worst setup +0.123 ns (an AXI to core transfer into the
       register file's response register, func, slow), worst hold +0.024 ns (a slice
       register, fast), R8 hold +0.042 ns, R9 read +1.348 ns, E5 release by the second
       exit flip-flops +0.609 ns setup (func, slow) and +0.351 ns hold (func, fast)
   * - clock arrival (``clock-arrival``)
     - PASS
     - largest offset +0.046 ns (``u_port1``, fast), AXI root +0.012 ns (slow) and
       +0.015 ns (fast), limit 0.050 ns
   * - partition budgets (``partition-budgets``)
     - PASS
     - worst setup +0.361 ns (test pins, ``u_port3``, func, slow), worst hold +0.042 ns
       (north inputs, ``u_port2``, func, fast)
   * - scan shift (``scan-shift``)
     - PASS
     - partition 3 x 1,492 flops, top 4 x 983 and 12 x 1,492, each shifted after exactly its
       length
   * - time-base latency (``timebase-latency``)
     - PASS
     - 2 stages into all four partitions, at most 4
   * - IR drop per memory and level (``ir-per-macro``)
     - PASS
     - both levels 0.124% (VDD) and 0.158% (VSS), worst memory pin 0.001%
   * - spare cells (``spare-cells``)
     - PASS
     - partition 288 cells in 16 groups, top 504 in 28, each as placed and fixed; the pins
       that the change lists move on their nets (8 cells in use in the partition, 7 at the
       top), every other input tied and output open, the lists as committed
   * - pin order (``pin-order-check``)
     - PASS
     - 880 partition pins and 1,369 top pins as committed
   * - BIST on the ECO netlists (``eco-bist-fault-netlist``)
     - PASS
     - a stuck cell in ``u_port0.u_stamp``, ``u_port1.u_coef_odd`` and ``u_port3.u_hist1``
       sets exactly ``BIST_FAIL`` bit 4, 8 and 16, 5,164 cycles each; the kit's model fails
       the first expectation
   * - hand-off constraints (``handoff-check``)
     - PASS
     - 18 SDC read-backs, each mode's SDC of each corner at its own corner on both levels
   * - four-state testbench and BIST fault on the patched RTL (``eco-four-state``,
       ``eco-bist-fault``)
     - PASS
     - ``workload``, ``reset_core`` and ``tester`` (with the exits) from X, bits 4, 8 and 16
       set by the stuck cells
   * - strict antenna deck (``antenna-strict``)
     - PASS
     - no marker on either level's ECO GDS (run E1, on the same layouts)
   * - stops of the ECO stage (``eco-stops``)
     - PASS
     - twelve bad inputs, each stopping the stage with its own message (run E1)

``make own-checks-bad`` ran on the build of R9 after ``make signoff`` (29 s) and every bad
case failed as it should: setup -6.903 ns in flat timing and -4.319 ns in the budgets with a
4 ns period, ``u_port3`` 0.990 ns and the AXI root 0.852 ns early when clocked from the
pins, chain 1 broken with ``scan_in[1]`` tied off, ``u_port3`` at 2 and 3 stages with an extra register, every
rail over a 0.001% limit, a spare inverter moved by a site, a spare pin that the change list
does not move, six differences with ``core_clk`` and ``axi_clk`` swapped, and an unmatched
port in a hand-off SDC. The ECO stage's stops (``make eco-stops``) and the exit's delay
simulation on release 1.3's netlists (``make eco-delay-sim-bad``) failed as they should in
runs E1 and G2.

Estimates
---------

The memories' timing, power and pin data come from the kit's SRAM views, which are
abstract: every figure that rests on them is an estimate. These are the read time of the
coefficient memories (review case R9), hold at the memory data pins (the worst hold of
both levels, +0.012 ns), the memories' share of the power, and the IR drop at the memory
pins. The kit's memory model also has no fault, so the BIST fault tests use a memory model
of our own with one stuck cell.

Not run
-------

* The delay simulation of the exit (run record G2) ran at slow and fast only, without the
  OCV derate, with every fall of ``test_mode`` at least 15 ns before the next core edge, so
  the upper end of the exit's bound was not reached. It runs run record G1's sequence before
  the exits, on release 1.4's netlists.
* No ATPG or fault coverage for scan. The scan shift simulation shows every chain shifts.
* The exit flip-flops are in no chain and are cleared while ``test_mode`` is 1, and the AND
  sits behind the test-mode mux, so scan tests none of them. Faults that only leaving test
  mode shows: either exit flip-flop's output stuck at 1, the clear stuck inactive (inverter
  output stuck at 1 or its input at 0) and the AND's exit input stuck at 1 each shorten or
  remove the hold, and the domain can leave reset early with stale stages. Faults that keep
  a domain in reset for good once test mode is left, or after power-up: either output stuck
  at 0, the first flip-flop's data tie stuck at 0, the clear stuck active and the AND's
  output stuck at 0. The second kind fails every testbench run; of the first kind, the
  testbench's exits caught the hand-made ones at the top's domains, and the delay
  simulation's probes would see them in every domain (run records B2 and G2). On silicon
  only a functional test after leaving test mode shows either kind.
