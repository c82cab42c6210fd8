S1: first whole sign-off of the partition
=========================================

The partition was taken from its frozen outline through clock tree, routing, fill and GDS,
and the sign-off command ran every check on it (``signoff run signoff/asrc_port.toml
--record``, commit aa08900, the testbench's eleven runs through the top with each partition
tested where it stands).

Result
------

Every check passed, 28 in all. The run's record row failed only because the pending list
still named it, and that row is now gone. Frozen, rebuilt, levels, goals and faults had
nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func and bist, slow corner
     - +1.083 ns
   * - setup, shift, slow corner
     - +19.469 ns
   * - hold, every mode, fast corner
     - +0.012 ns
   * - clock insertion delay, skew, port skew
     - 1.444 ns, 0.203 ns, 0.064 ns
   * - clock slew at typical
     - 56 ps
   * - utilization (cells and macros over the core)
     - 56.2%
   * - placed cells, synthesized cells
     - 22,886, 17,831
   * - power on the workload at typical
     - 18.07 mW
   * - static IR drop (share 1.5%)
     - 0.034%
   * - DRC, router and antenna faults
     - 0, 0, 0
   * - lines and branches covered
     - 100%, 99.6%
   * - mutants caught, whole draw and control
     - 93%, 85%

The worst hold path ends at a history memory's ``A_DIN[3]``. The memory's hold figures come
from the kit's SRAM views, so they are estimates.

The repeated run with ``--record`` (commit 9b99128, same layout) gave, in the sign-off
command's own summary:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    6 of 6 items passed, 11 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 24 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  bench        15 of 15 items passed, 44 s
   PASS  parasitics   3 of 3 items passed, 45 s
   PASS  crossings    10 of 10 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 47 s
   PASS  electrical   28 of 28 items passed, 48 s
   PASS  corners      15 of 15 items passed, 48 s
   PASS  slack        57 of 57 items passed, 49 s
   PASS  macros       15 of 15 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 63 s
   PASS  clocks       15 of 15 items passed, 167 s
   PASS  constrained  26 of 26 items passed, 167 s
   PASS  exceptions   3 of 3 items passed, 173 s
   PASS  sdc          33 of 33 items passed, 202 s
   PASS  routing      6 of 6 items passed, 269 s
   PASS  power        4 of 4 items passed, 325 s
   PASS  lvs          12 of 12 items passed, 413 s
   PASS  ir           2 of 2 items passed, 413 s
   PASS  gatesim      22 of 22 items passed, 445 s
   PASS  rtl          7 of 7 items passed, 461 s
   PASS  mutants      2 of 2 items passed, 513 s
   PASS  drc          3 of 3 items passed, 852 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS asrc_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Before the freeze
-----------------

The first whole run of the routed partition used the outline that the sizing step derived
from the netlist with a 15% allowance (core 1006.56 x 1508.22 um). It gave setup +1.369 ns,
hold +0.049 ns and a utilization of 54.8%. The tree and repair had grown the scan netlist's
cell area by 11%, so we froze the outline from the routed cell area at 56% and cut the
allowance to 11%. The smaller core cost 0.29 ns of setup slack and 37 ps of hold slack.

.. list-table::
   :header-rows: 1

   * - Outline
     - Utilization
     - Setup (ns)
     - Hold (ns)
   * - 1006.56 x 1508.22 um, derived
     - 54.8%
     - +1.369
     - +0.049
   * - 995.04 x 1493.10 um, frozen
     - 56.2%
     - +1.083
     - +0.012

Routing needed one change of its own: the router kept leaving Metal2 spacing faults between
the memories' read-data and bit-mask pins, which stand 0.51 um apart, wherever the lower pin
of a pair sat at one of two offsets above a track. Three router calls and a second seed did
not clear them. Moving the west column 0.07 um and the east column 0.03 um off the row grid
keeps every pair off those offsets, and the router has left no fault since.
