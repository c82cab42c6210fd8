R4: release 1.1
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit c7dbb65 with an
empty build folder and exited 0 after 2,743 s, while CI ran from another clone beside it
for its first 18 minutes. It rebuilt both levels from synthesis, signed off the partition
and then the top with ``--release``, ran the own checks, built the hand-off package and read
its constraints back, and ran the four-state testbench and the BIST fault test. ``make
own-checks-bad`` followed on the same build and exited 0, every bad case failing as it
should. Runs R5 and R6 repeat it on the later code commits, which change a procedure and
comments only.

The partition came out as the same routed DEF as the build that this release started
from, with the same sign-off figures as run R3 (setup +1.083 ns, hold +0.012 ns, 56.2%,
IR drop 0.034%, 18.07 mW). The top's routed DEF, its date line aside, equals the one of
run T3 and of the ``--record`` run on the working build.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  placement    3 of 3 items passed, 76 s
   PASS  antenna      1 of 1 items passed, 97 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  crossings    10 of 10 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  bench        15 of 15 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 197 s
   PASS  electrical   28 of 28 items passed, 205 s
   PASS  corners      15 of 15 items passed, 206 s
   PASS  slack        57 of 57 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  exceptions   3 of 3 items passed, 510 s
   PASS  constrained  26 of 26 items passed, 510 s
   PASS  clocks       15 of 15 items passed, 511 s
   PASS  macros       15 of 15 items passed, 617 s
   PASS  sdc          33 of 33 items passed, 656 s
   PASS  routing      6 of 6 items passed, 778 s
   PASS  power        4 of 4 items passed, 927 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1096 s
   PASS  rtl          7 of 7 items passed, 1123 s
   PASS  lvs          12 of 12 items passed, 1144 s
   PASS  gatesim      22 of 22 items passed, 1237 s
   PASS  mutants      2 of 2 items passed, 1302 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 15 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  bench        19 of 19 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  electrical   28 of 28 items passed, 106 s
   PASS  corners      15 of 15 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  slack        66 of 66 items passed, 110 s
   PASS  macros       7 of 7 items passed, 120 s
   PASS  crossings    8 of 8 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  exceptions   3 of 3 items passed, 302 s
   PASS  clocks       21 of 21 items passed, 303 s
   PASS  constrained  26 of 26 items passed, 304 s
   PASS  rtl          6 of 6 items passed, 317 s
   PASS  sdc          37 of 37 items passed, 321 s
   PASS  power        8 of 8 items passed, 364 s
   PASS  gatesim      22 of 22 items passed, 441 s
   PASS  routing      6 of 6 items passed, 697 s
   PASS  ir           2 of 2 items passed, 712 s
   PASS  mutants      2 of 2 items passed, 912 s
   PASS  lvs          10 of 10 items passed, 939 s
   PASS  drc          3 of 3 items passed, 951 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_top: 31 passed; not applicable: frozen, rebuilt, faults

Main figures of the top: setup +0.428 ns, hold +0.019 ns, die 7,299,955 um2, cell area
376,751 um2, 94.43 mW with its partitions at the typical corner (estimate), IR drop
0.117%. Mutation survivors of the top's draw: 18 (a BIST write enable stuck at 1 on port
0's time-stamp memory) in the whole draw, 90 (the BIST drain timer) and 108 (port 3's
accepted flag inverted) in the control draw. The partition's own draw leaves 12 and 17, and
91, 104 and 108, as in R3.

Own checks
----------

.. code-block:: text

   PASS flat-timing: setup 0.444 ns (reg2reg, func slow), hold 0.012 ns (memory, func fast), R9 setup 1.273 ns (func slow), R8 hold 0.080 ns (func fast)
   PASS clock-arrival: largest offset +0.037 ns (u_port3 fast), within 0.050 ns
   PASS scan-shift: 3 chains of asrc_port, chains 0-2 mean 1492.0, widest 0.0% off
   PASS scan-shift: 16 chains of asrc_top, chains 0-3 mean 983.0, widest 0.0% off; chains 4-15 mean 1492.0, widest 0.0% off
   PASS timebase-latency: time base to the tb_count input registers in 2 stages, at most 4
   PASS ir-per-macro: worst memory pin 0.001%, both levels VDD 0.121%, VSS 0.151% (limits 1.5% a level, 3.0% in all)
   PASS partition-budgets: setup +0.571 ns (test, u_port3, func slow), hold +0.080 ns (north_inputs, u_port3, func fast)
   PASS pin order of build/asrc_port/final.def matches doc/pins/asrc_port.csv: 880 pins, north 635, south 245
   PASS pin order of build/asrc_top/final.def matches doc/pins/asrc_top.csv: 1369 pins, north 352, south 980, west 37

The hand-off check read back all 18 SDC files (three modes at three corners on both levels)
unchanged, and the BIST fault test on the final netlists saw ``BIST_FAIL`` bit 8 for the
stuck bit in ``u_port1.u_coef_odd``, with the kit's model failing the same expectation.

Bad cases
---------

.. code-block:: text

   FAIL flat-timing: setup -8.659 ns (reg2reg, func slow), ... with the core period cut to 4 ns
   FAIL clock-arrival: u_port3 slow -0.792 ns, u_port3 fast -0.332 ns, with u_port3 clocked from the core_clk port
   FAIL scan-shift: chain 1 broken after 0 flops, with scan_in[1] tied off
   FAIL timebase-latency: u_port3 bits differ: [2, 3] stages, with an extra register
   FAIL ir-per-macro: every rail over a 0.001% limit
   FAIL partition-budgets: setup -4.109 ns (test, u_port3, func slow), with the core period cut to 4 ns
   FAIL pin order of build/asrc_top/swapped_pins.def differs from doc/pins/asrc_top.csv in 6 ways
   FAIL build/handoff/check_bad/renamed_port.sdc: port 'out_readx' not found, 2 lines lost, 2 changed

Not run
-------

The kit's stricter antenna deck, DRC's extra rules and density (left out of a release run
over 10,000 cells), gate simulation with delays and ATPG, as for release 1.0. The whole
non-release top run of the working build, with the extra rules, passed DRC in 1,520 s
(``--record`` run on commit 92d070a's layout, whose only failure was the partition's
sign-off report being older than the new register file, which this run refreshed).
