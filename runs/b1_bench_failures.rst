B1: testbench and mutation failures that changed the RTL
========================================================

Two failed runs of the function checks decided RTL changes before the freeze.

Core reset in mid-traffic
-------------------------

The testbench's ``reset_core`` run failed on its first full run: after a 25-cycle core
reset every frame on every port matched the model only at a time stamp 32 to 37 cycles
later. The facing register at the top and the partition's pin register that carry
``RATE_INC`` into the stream domain were cleared by the core reset, so each port's phase
accumulator added nothing for the length of the reset. Both registers now load every cycle
without a reset (commit 72aa175), and the run passes.

Mutation check on the RTL as Yosys reads it
-------------------------------------------

The first mutation check stopped before drawing any mutant, because the unmutated design
failed the workload run as Yosys reads it:

.. code-block:: text

   MISMATCH 358028000: port 0: frame at edge 41247 (instant at edge 40957) matches no time stamp: ch0 c91264 mask ff
     output: c91264 000000 000000 000000 mask ff

Output channels 1 to 7 were zero. The mixer wrote its output with a part-select indexed by a
cast of the round counter, which that reading turned into a write of channel 0 alone. Each
output channel now has its own register loaded in its round (commit fe3d216). The check
then caught 25 of 30 mutants in the whole draw, one short of the bar, and the testbench
gained the checks that raised it to 29 of 30.

.. list-table::
   :header-rows: 1

   * - Run
     - Whole draw
     - Control draw
   * - before the fix
     - not run
     - not run
   * - after the fix
     - 25 of 30
     - passed
   * - after the added checks
     - 29 of 30
     - 17 of 20
