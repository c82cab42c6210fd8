R7: release 1.2
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 1290352 with an empty
build folder and an empty home folder, and exited 0 after 1,752 s. ``make own-checks-bad``
followed on the same build and exited 0, every bad case failing as it should (the same
figures as in R6: setup -8.659 ns in flat timing and -4.109 ns in the budgets with a 4 ns
period, six differences with two top pins swapped, an unmatched port in a hand-off SDC, and
the rest).

Before it, ``signoff run CONFIG --record`` ran on both levels at commit 3347bbc, on a build
whose layouts equal release 1.1's, and both gave SIGNOFF PASS. Each wrote its figures to
``runs/signoff.csv``, which did not change.

The commit keeps release 1.1's RTL, constraints and flow, so the layouts were built again
from the same inputs. Every output of the two levels' hand-off packages equals run R6's,
compared by SHA-256 (first 16 digits). The SPEF files differ from R6's only in their
``*DATE`` line, so they are compared without it, and so are the sign-off command's own
extractions, which give the same sums.

.. list-table::
   :header-rows: 1

   * - File
     - R6 (release 1.1)
     - R7 (release 1.2)
   * - ``asrc_port.gds``
     - ``813f50effaff7334``
     - ``813f50effaff7334``
   * - ``asrc_port.v``
     - ``e5b9d6b6ac8de9f6``
     - ``e5b9d6b6ac8de9f6``
   * - ``asrc_port.lef``
     - ``288814c3ec7bbda6``
     - ``288814c3ec7bbda6``
   * - ``asrc_port_slow.lib``
     - ``f40cfe08a6aa830c``
     - ``f40cfe08a6aa830c``
   * - ``asrc_port_typ.lib``
     - ``a626690ab36de609``
     - ``a626690ab36de609``
   * - ``asrc_port_fast.lib``
     - ``136d2a6685fd063e``
     - ``136d2a6685fd063e``
   * - ``asrc_port_slow.spef`` without ``*DATE``
     - ``b77ac16d490d1350``
     - ``b77ac16d490d1350``
   * - ``asrc_port_typ.spef`` without ``*DATE``
     - ``0dd9876d7e7bdb1e``
     - ``0dd9876d7e7bdb1e``
   * - ``asrc_port_fast.spef`` without ``*DATE``
     - ``68406a4a4391185e``
     - ``68406a4a4391185e``
   * - ``asrc_top.gds``
     - ``17afc91504a75bbb``
     - ``17afc91504a75bbb``
   * - ``asrc_top.v``
     - ``5accd27bfffc4142``
     - ``5accd27bfffc4142``
   * - ``asrc_top.lef``
     - ``d3908e0f7fa9cf6a``
     - ``d3908e0f7fa9cf6a``
   * - ``asrc_top_slow.lib``
     - ``5df4d58fd2b40bee``
     - ``5df4d58fd2b40bee``
   * - ``asrc_top_typ.lib``
     - ``d6e7b646c1541d27``
     - ``d6e7b646c1541d27``
   * - ``asrc_top_fast.lib``
     - ``14fa34a808a8fcb8``
     - ``14fa34a808a8fcb8``
   * - ``asrc_top_slow.spef`` without ``*DATE``
     - ``6e4aae3bd0e4273d``
     - ``6e4aae3bd0e4273d``
   * - ``asrc_top_typ.spef`` without ``*DATE``
     - ``8ce94cae5a9b3c5c``
     - ``8ce94cae5a9b3c5c``
   * - ``asrc_top_fast.spef`` without ``*DATE``
     - ``ad8793fffb33034d``
     - ``ad8793fffb33034d``

Every figure that the sign-off command records (``runs/signoff.csv``) equals R6's, and the
own checks give R6's lines: flat timing setup +0.444 ns and hold +0.012 ns, clock arrival
within 0.037 ns, budgets +0.571 ns and +0.080 ns, 16 chains shifted, the time base in 2
stages, IR drop 0.121% and 0.151%, pin order as committed and 18 SDC read-backs. The BIST
fault test now runs three cases, on the RTL and on the final netlists:

.. code-block:: text

   u_port0.u_stamp, BIST_FAIL bit 4, stuck-cell model: 2 s
   STUCK asrc_tb.dut.u_port0.u_stamp.u_mem.u_array: word 91 bit 22 at 1
   BENCH PASS
   u_port1.u_coef_odd, BIST_FAIL bit 8, stuck-cell model: 2 s
   STUCK asrc_tb.dut.u_port1.u_coef_odd.u_mem.u_array: word 467 bit 13 at 0
   BENCH PASS
   u_port3.u_hist1, BIST_FAIL bit 16, stuck-cell model: 1 s
   STUCK asrc_tb.dut.u_port3.u_hist1.u_mem.u_array: word 150 bit 41 at 1
   BENCH PASS
   kit model, BIST_FAIL bit 4 expected: 3 s
   BENCH FAIL (6 errors)

What changed from R6 is the testbench and the mutation check. All runs of the bench took
20.7 s for the partition and 16.2 s for the top as sign-off measures them
(``rtl_simulation_s``), in this loaded release run, against 35.5 s and 34.6 s in R6.

.. list-table::
   :header-rows: 1

   * - Level
     - Whole draw
     - Control draw
     - Survivors
     - Lines
     - Branches
   * - ``asrc_port``
     - 28 of 30, 2 equivalent, 2 set aside
     - 19 of 20, 1 set aside
     - 12, 17, 104 (each proved equivalent, run record M2)
     - 100%
     - 99.606%
   * - ``asrc_top``
     - 29 of 30, 1 set aside
     - 19 of 20, 1 equivalent
     - 18 (BIST fault test), 108 (proved equivalent)
     - 99.119%
     - 98.349%

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  placement    3 of 3 items passed, 80 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  bench        15 of 15 items passed, 120 s
   PASS  crossings    10 of 10 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   28 of 28 items passed, 131 s
   PASS  corners      15 of 15 items passed, 132 s
   PASS  slack        57 of 57 items passed, 135 s
   PASS  macros       15 of 15 items passed, 141 s
   PASS  clocks       15 of 15 items passed, 376 s
   PASS  exceptions   3 of 3 items passed, 376 s
   PASS  constrained  26 of 26 items passed, 376 s
   PASS  sdc          33 of 33 items passed, 428 s
   PASS  routing      6 of 6 items passed, 623 s
   PASS  power        4 of 4 items passed, 640 s
   PASS  lvs          12 of 12 items passed, 722 s
   PASS  ir           2 of 2 items passed, 723 s
   PASS  gatesim      22 of 22 items passed, 730 s
   PASS  rtl          7 of 7 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 824 s
   PASS  drc          3 of 3 items passed, 832 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    7 of 7 items passed, 10 s
   PASS  placement    3 of 3 items passed, 15 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 54 s
   PASS  bench        19 of 19 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  parasitics   3 of 3 items passed, 68 s
   PASS  electrical   28 of 28 items passed, 72 s
   PASS  crossings    8 of 8 items passed, 73 s
   PASS  corners      15 of 15 items passed, 73 s
   PASS  slack        66 of 66 items passed, 74 s
   PASS  macros       7 of 7 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  exceptions   3 of 3 items passed, 171 s
   PASS  clocks       21 of 21 items passed, 172 s
   PASS  constrained  26 of 26 items passed, 172 s
   PASS  sdc          37 of 37 items passed, 176 s
   PASS  gatesim      22 of 22 items passed, 260 s
   PASS  rtl          6 of 6 items passed, 359 s
   PASS  power        8 of 8 items passed, 395 s
   PASS  routing      6 of 6 items passed, 412 s
   PASS  ir           2 of 2 items passed, 432 s
   PASS  mutants      2 of 2 items passed, 561 s
   PASS  lvs          10 of 10 items passed, 568 s
   PASS  drc          3 of 3 items passed, 594 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_top: 31 passed; not applicable: frozen, rebuilt, faults

The sign-off checks of both levels passed with ``--release``; ``frozen`` and ``rebuilt``
had nothing to judge on either level. The lock check reads two files now that the testbench
is no longer locked. Release 1.2 is this commit.
