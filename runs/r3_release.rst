R3: release 1.0 on the final code commit
========================================

After run R2, one commit removed an unused variable and a repeated estimate from the clock
balance procedure (commit f6d4262). ``make signoff SIGNOFF_FLAGS=--release`` ran again in a
fresh clone of that commit with an empty build folder and exited 0 after 1,273 s. ``make
own-checks-bad`` followed on the same build and exited 0, every bad case failing as it
should.

Every sign-off figure, own check line and bad case result equals run R2's, and the top's
routed DEF is byte for byte the one of R2, so R2's tables stand for this commit. Release 1.0
is this commit.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  placement    3 of 3 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 23 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  parasitics   3 of 3 items passed, 40 s
   PASS  crossings    10 of 10 items passed, 40 s
   PASS  bench        15 of 15 items passed, 41 s
   PASS  corners      15 of 15 items passed, 42 s
   PASS  electrical   28 of 28 items passed, 42 s
   PASS  slack        57 of 57 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  macros       15 of 15 items passed, 61 s
   PASS  clocks       15 of 15 items passed, 154 s
   PASS  constrained  26 of 26 items passed, 154 s
   PASS  exceptions   3 of 3 items passed, 156 s
   PASS  sdc          33 of 33 items passed, 187 s
   PASS  routing      6 of 6 items passed, 272 s
   PASS  power        4 of 4 items passed, 326 s
   PASS  lvs          12 of 12 items passed, 342 s
   PASS  rtl          7 of 7 items passed, 358 s
   PASS  ir           2 of 2 items passed, 363 s
   PASS  drc          3 of 3 items passed, 410 s
   PASS  mutants      2 of 2 items passed, 432 s
   PASS  gatesim      22 of 22 items passed, 487 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  structure    7 of 7 items passed, 8 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 48 s
   PASS  bench        19 of 19 items passed, 67 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  crossings    8 of 8 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  macros       7 of 7 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 90 s
   PASS  electrical   28 of 28 items passed, 94 s
   PASS  slack        66 of 66 items passed, 101 s
   PASS  corners      15 of 15 items passed, 102 s
   PASS  clocks       21 of 21 items passed, 163 s
   PASS  constrained  26 of 26 items passed, 164 s
   PASS  exceptions   3 of 3 items passed, 164 s
   PASS  sdc          37 of 37 items passed, 168 s
   PASS  gatesim      22 of 22 items passed, 233 s
   PASS  power        8 of 8 items passed, 251 s
   PASS  routing      6 of 6 items passed, 358 s
   PASS  rtl          6 of 6 items passed, 360 s
   PASS  ir           2 of 2 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 504 s
   PASS  lvs          10 of 10 items passed, 519 s
   PASS  drc          3 of 3 items passed, 537 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_top: 31 passed; not applicable: frozen, rebuilt, faults
