R2: release sign-off from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 84575c1 with an empty
build folder and exited 0 after 1,436 s (24 minutes at the default four threads). It rebuilt
both levels from the RTL to GDS, ran the sign-off command with ``--release`` on each, then the
own checks, the hand-off package with its constraint read-back, the four-state testbench and
the BIST fault test on the RTL. ``make own-checks-bad`` ran on the same build afterwards and
every bad case failed as it should.

Run R3 repeated this on the next commit, which is release 1.0.

Both levels were signed off by the release bars, which also compared their main figures with
the committed record: the partition's with the row of run S1, the top's with the row that
its whole run with ``--record`` wrote on the same layout (run T2). Every figure repeated
exactly, so the flow repeats from committed files.

Sign-off command
----------------

Partition:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 17 s
   PASS  antenna      1 of 1 items passed, 34 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  crossings    10 of 10 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  bench        15 of 15 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 89 s
   PASS  corners      15 of 15 items passed, 93 s
   PASS  electrical   28 of 28 items passed, 93 s
   PASS  slack        57 of 57 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  macros       15 of 15 items passed, 222 s
   PASS  clocks       15 of 15 items passed, 228 s
   PASS  constrained  26 of 26 items passed, 228 s
   PASS  exceptions   3 of 3 items passed, 228 s
   PASS  sdc          33 of 33 items passed, 252 s
   PASS  routing      6 of 6 items passed, 322 s
   PASS  rtl          7 of 7 items passed, 408 s
   PASS  power        4 of 4 items passed, 426 s
   PASS  lvs          12 of 12 items passed, 501 s
   PASS  ir           2 of 2 items passed, 506 s
   PASS  gatesim      22 of 22 items passed, 562 s
   PASS  drc          3 of 3 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 634 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    7 of 7 items passed, 7 s
   PASS  placement    3 of 3 items passed, 16 s
   PASS  equiv        6 of 6 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 34 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  bench        19 of 19 items passed, 54 s
   PASS  crossings    8 of 8 items passed, 59 s
   PASS  parasitics   3 of 3 items passed, 62 s
   PASS  electrical   28 of 28 items passed, 64 s
   PASS  slack        66 of 66 items passed, 66 s
   PASS  corners      15 of 15 items passed, 67 s
   PASS  macros       7 of 7 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  clocks       21 of 21 items passed, 158 s
   PASS  exceptions   3 of 3 items passed, 158 s
   PASS  constrained  26 of 26 items passed, 159 s
   PASS  sdc          37 of 37 items passed, 162 s
   PASS  gatesim      22 of 22 items passed, 226 s
   PASS  power        8 of 8 items passed, 257 s
   PASS  rtl          6 of 6 items passed, 360 s
   PASS  routing      6 of 6 items passed, 361 s
   PASS  ir           2 of 2 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 492 s
   PASS  lvs          10 of 10 items passed, 508 s
   PASS  drc          3 of 3 items passed, 524 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_top: 31 passed; not applicable: frozen, rebuilt, faults

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asrc_port``
     - ``asrc_top``
   * - setup, func and bist, slow
     - +1.083 ns
     - +0.297 ns
   * - hold, fast
     - +0.012 ns
     - +0.017 ns
   * - cell area, utilization
     - 483,690 um2 with the memories, 56.2%
     - 381,880 um2 of the top's own cells
   * - clock insertion, skew, slew at typical
     - 1.444 ns, 0.203 ns, 56 ps
     - 2.488 ns, 0.267 ns, 72 ps
   * - power on the workload, typical
     - 18.07 mW
     - 94.84 mW with the four partitions
   * - static IR drop, worst rail
     - 0.034%
     - 0.195%
   * - DRC, LVS, antenna, router faults
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - mutants caught, whole draw and control
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - lines and branches covered
     - 100%, 99.6%
     - 99.1%, 98.3%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - PASS, every class, mode and corner; setup +0.092 ns, hold +0.012 ns
   * - clock arrival
     - PASS, largest offset -0.021 ns
   * - partition budgets
     - PASS, setup +0.092 ns, hold +0.059 ns
   * - scan shift, both levels
     - PASS, every chain shifted after exactly its length
   * - time-base latency
     - PASS, 2 stages into all four partitions
   * - IR drop per memory and level
     - PASS, both levels 0.228%, worst memory pin 0.001%
   * - pin order
     - PASS, 880 and 1,369 pins
   * - BIST on the final netlists
     - PASS, bit 8 for the stuck bit in ``u_port1.u_coef_odd``, 5,164 cycles
   * - hand-off constraints
     - PASS, 18 read-backs
   * - four-state testbench, BIST fault on the RTL
     - PASS

Not run or not judged
---------------------

The release DRC leaves out the kit's extra rules (over 10,000 cells) and density, and the
memories are black boxes in DRC and LVS. The sign-off note lists the rest. The CI run on the
same commit passed in a fresh clone with an empty HOME in 583 s.
