Liffey-ASRC sign-off note
=========================

Both levels of the block are signed off by the sign-off command (``signoff``,
version 1.6d), which judges each level alone, with the partition seen from the top through
its LEF abstract, timing views and own sign-off report. Our own checks cover what it leaves
out: timing and clock arrival across both levels, the partition budgets at all four
positions, the scan chains, the time base, the IR drop of each memory, the pin order, the
hand-off constraints and BIST on the final netlists.

This note says what was run for release 1.2, on which commit, with what result, and what
was not run or not judged. Every figure here comes from run R7 (``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 1290352 with an empty build folder)
unless it names another run. Its layouts, netlists and SPEF are those of release 1.1
(commit a93224e, run R6), the SPEF files but for their date line. Release 1.0 (commit f6d4262) was signed off in the
same way in run R3.

Sign-off command
----------------

Each level ran every check with ``--release``, which also compares the main figures with
the committed record (``runs/signoff.csv``) and allows no open item.

.. list-table::
   :header-rows: 1

   * - Check
     - ``asrc_port``
     - ``asrc_top``
   * - ``lock``
     - pass (2)
     - pass (2)
   * - ``design``
     - pass (14)
     - pass (14)
   * - ``bench``
     - pass (15)
     - pass (19)
   * - ``coverage``
     - pass (3)
     - pass (3)
   * - ``mutants``
     - pass (2)
     - pass (2)
   * - ``gatesim``
     - pass (22)
     - pass (22)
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
     - pass (10)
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
     - pass (2)
     - pass (4)
   * - ``faults``
     - n/a
     - n/a
   * - ``record``
     - pass (19)
     - pass (19)

Verdicts: ``asrc_port`` PASS, ``asrc_top`` PASS, both with ``--release``. A number is the count of items judged; n/a means the check had nothing to judge (no frozen region, no rebuilt view, no planted fault, and at the partition no hardened block inside).

What the sign-off command did not judge, as its own notes say:

* The SRAM macros are black boxes in DRC and LVS. They are the kit's cells.
* DRC ran the kit's main deck. Its extra rules are left out for a release of over 10,000
  cells, and metal density was not checked. Fill is cells only (no metal fill).
* Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave the scan outputs out.
  The RTL comparison of the partition rests 148 of its 14,634 compare points on 20,000
  random cycles rather than a proof (the MAC lanes' lower products).
* Crossings are judged by structure. The shift mode was not searched, and the rate
  increment registers are static by a listed reason, not by proof.
* Power comes from the workload run without cell delays, so glitch power is left out. The
  workload runs the stream clocks slower than the func mode signs them off.
* The IR drop is static, with ideal supplies on the level's own supply pins.
* The mutation check's testbench runs the kit's fault-free memory model. Its report lists
  top 18 and 108 and partition 12, 17 and 104 as survivors. Top 18 fails the BIST fault
  test on the mutation check's own design, and the other four have proofs that they change
  no output (run record M2). Other draws (``--seed 2`` and ``--seed 3``) leave more
  survivors, and three of the four miss the whole draw's bar (run record M2).
* The register file of release 1.1 is proved equal to release 1.0's register for register
  (``make regs-equivalence``). With the checker's glitch rule on, the proof ends undecided
  on the handshake between the AXI and core domains (run record G1).

Own checks
----------

``make own-checks`` ran on the layouts and sign-off runs of R7. The note Liffey-ASRC checks
beyond sign-off gives each check's rule and bad case. The mutant proofs run in CI, and the
delay simulation and the register file proof with the glitch rule ran on release 1.1's
netlists and RTL, which release 1.2 keeps (run records M2 and G1).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing (``flat-timing``)
     - PASS
     - every class, mode and corner; worst setup +0.444 ns (the core reset's recovery at a
       slice's facing register, func, slow), worst hold +0.012 ns (a history memory's data
       pin, fast), R8 hold +0.080 ns, R9 read +1.273 ns
   * - clock arrival (``clock-arrival``)
     - PASS
     - largest offset +0.037 ns (``u_port3``, fast), limit 0.050 ns
   * - partition budgets (``partition-budgets``)
     - PASS
     - worst setup +0.571 ns (test pins, ``u_port3``, func, slow), worst hold +0.080 ns
       (north inputs, ``u_port3``, func, fast)
   * - scan shift (``scan-shift``)
     - PASS
     - partition 3 x 1,492 flops, top 4 x 983 and 12 x 1,492, each shifted after exactly its
       length
   * - time-base latency (``timebase-latency``)
     - PASS
     - 2 stages into all four partitions, at most 4
   * - IR drop per memory and level (``ir-per-macro``)
     - PASS
     - both levels 0.121% (VDD) and 0.151% (VSS), worst memory pin 0.001%
   * - pin order (``pin-order-check``)
     - PASS
     - 880 partition pins and 1,369 top pins as committed
   * - BIST on the final netlists (``test-bist-fault-netlist``)
     - PASS
     - a stuck cell in ``u_port0.u_stamp``, ``u_port1.u_coef_odd`` and ``u_port3.u_hist1``
       sets exactly ``BIST_FAIL`` bit 4, 8 and 16, 5,164 cycles each; the kit's model fails
       the first expectation
   * - hand-off constraints (``handoff-check``)
     - PASS
     - 18 SDC read-backs, three modes at three corners on both levels
   * - four-state testbench and BIST fault on the RTL (``sim-four-state``, ``test-bist-fault``)
     - PASS
     - ``workload`` and ``reset_core`` from X, bits 4, 8 and 16 set by the stuck cells

``make own-checks-bad`` ran on the build of R7 after ``make signoff`` and every bad case
failed as it should: setup -8.659 ns in flat timing and -4.109 ns in the budgets with a
4 ns period, ``u_port3`` 0.792 ns early when clocked from the ``core_clk`` port, chain 1
broken with ``scan_in[1]`` tied off, ``u_port3`` at 2 and 3 stages with an extra register,
every rail over a 0.001% limit, six differences with ``core_clk`` and ``axi_clk`` swapped,
and an unmatched port in a hand-off SDC.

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

* The kit's stricter antenna deck, which counts a diode only where it joins the gate's own
  layer, was not run on the top's GDS. Sign-off's antenna check and the router's own pass.
* The delay simulation (run record G1) ran on release 1.1's netlists, which release 1.2
  keeps, at slow and fast only, without the OCV derate, and with fewer than 256 instants a
  port, so CTS and the update flag were not simulated with delays.
* No ATPG or fault coverage for scan. The scan shift simulation shows every chain shifts.
