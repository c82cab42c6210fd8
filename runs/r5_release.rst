R5: release 1.1 on the final code commit
========================================

After run R4, one commit made the clock balance read the partition's latency file once for
each corner and mended the comment at the clock tree (commit 7f46f41). ``make signoff
SIGNOFF_FLAGS=--release`` ran again in a fresh clone of that commit with an empty build
folder and exited 0 after 2,915 s. ``make own-checks-bad`` followed on the same build and
exited 0, every bad case failing as it should.

Every sign-off result and figure, own check line and bad case result equals run R4's, but
for the simulators' run times, and both levels' routed DEFs are those of R4 (the top's
date line aside), so R4's figures stand for this commit. Run R6 repeats it on the final
code commit, whose only change is a comment.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  crossings    10 of 10 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  bench        15 of 15 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   28 of 28 items passed, 142 s
   PASS  macros       15 of 15 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  corners      15 of 15 items passed, 144 s
   PASS  slack        57 of 57 items passed, 145 s
   PASS  exceptions   3 of 3 items passed, 619 s
   PASS  clocks       15 of 15 items passed, 620 s
   PASS  constrained  26 of 26 items passed, 620 s
   PASS  sdc          33 of 33 items passed, 778 s
   PASS  routing      6 of 6 items passed, 973 s
   PASS  rtl          7 of 7 items passed, 993 s
   PASS  power        4 of 4 items passed, 1026 s
   PASS  ir           2 of 2 items passed, 1151 s
   PASS  lvs          12 of 12 items passed, 1269 s
   PASS  gatesim      22 of 22 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 1345 s
   PASS  mutants      2 of 2 items passed, 1491 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  placement    3 of 3 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  bench        19 of 19 items passed, 121 s
   PASS  parasitics   3 of 3 items passed, 127 s
   PASS  electrical   28 of 28 items passed, 130 s
   PASS  corners      15 of 15 items passed, 135 s
   PASS  slack        66 of 66 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  crossings    8 of 8 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  macros       7 of 7 items passed, 169 s
   PASS  exceptions   3 of 3 items passed, 317 s
   PASS  clocks       21 of 21 items passed, 317 s
   PASS  constrained  26 of 26 items passed, 318 s
   PASS  sdc          37 of 37 items passed, 337 s
   PASS  rtl          6 of 6 items passed, 369 s
   PASS  gatesim      22 of 22 items passed, 445 s
   PASS  power        8 of 8 items passed, 500 s
   PASS  routing      6 of 6 items passed, 696 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 863 s
   PASS  lvs          10 of 10 items passed, 907 s
   PASS  drc          3 of 3 items passed, 937 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_top: 31 passed; not applicable: frozen, rebuilt, faults
