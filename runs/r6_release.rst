R6: release 1.1
===============

After run R5, one commit shortened the register file's opening comment to one sentence
(commit a93224e). ``make signoff SIGNOFF_FLAGS=--release`` ran again in a fresh clone of
that commit with an empty build folder and exited 0 after 2,653 s. ``make own-checks-bad``
followed on the same build and exited 0, every bad case failing as it should.

Every sign-off result and figure, own check line and bad case result equals runs R4 and
R5, but for the simulators' run times, and both levels' routed DEFs are theirs (the top's
date line aside), so R4's tables and figures stand for this commit. Release 1.1 is this
commit.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  placement    3 of 3 items passed, 101 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  bench        15 of 15 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 213 s
   PASS  electrical   28 of 28 items passed, 215 s
   PASS  corners      15 of 15 items passed, 220 s
   PASS  slack        57 of 57 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  macros       15 of 15 items passed, 244 s
   PASS  crossings    10 of 10 items passed, 250 s
   PASS  exceptions   3 of 3 items passed, 540 s
   PASS  clocks       15 of 15 items passed, 540 s
   PASS  constrained  26 of 26 items passed, 540 s
   PASS  sdc          33 of 33 items passed, 703 s
   PASS  routing      6 of 6 items passed, 916 s
   PASS  power        4 of 4 items passed, 1065 s
   PASS  lvs          12 of 12 items passed, 1082 s
   PASS  rtl          7 of 7 items passed, 1119 s
   PASS  ir           2 of 2 items passed, 1151 s
   PASS  gatesim      22 of 22 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  mutants      2 of 2 items passed, 1308 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 15 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  bench        19 of 19 items passed, 105 s
   PASS  parasitics   3 of 3 items passed, 112 s
   PASS  electrical   28 of 28 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  corners      15 of 15 items passed, 118 s
   PASS  slack        66 of 66 items passed, 122 s
   PASS  crossings    8 of 8 items passed, 124 s
   PASS  macros       7 of 7 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  clocks       21 of 21 items passed, 247 s
   PASS  exceptions   3 of 3 items passed, 247 s
   PASS  constrained  26 of 26 items passed, 247 s
   PASS  sdc          37 of 37 items passed, 255 s
   PASS  gatesim      22 of 22 items passed, 376 s
   PASS  power        8 of 8 items passed, 555 s
   PASS  routing      6 of 6 items passed, 584 s
   PASS  rtl          6 of 6 items passed, 587 s
   PASS  ir           2 of 2 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 758 s
   PASS  lvs          10 of 10 items passed, 795 s
   PASS  drc          3 of 3 items passed, 809 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_top: 31 passed; not applicable: frozen, rebuilt, faults
