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
