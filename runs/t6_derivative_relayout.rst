T6: the derivative laid out again for release 1.7
==================================================

Release 1.7 changes the register file (run record B3), so both top layouts are built anew
from its netlist; the partition is release 1.5's, unchanged. The row layout closed at once.
The derivative's first layout missed recovery, and a second level of reset buffers mended
it. All runs used 8 threads, and each started from synthesis with the floorplan of release
1.6 (run record T5).

As a reference we first rebuilt release 1.6's derivative from commit 8dc221a in a build
folder of its own: its GDS has the SHA-256 of run R11 (4981b70235266b21), its route stage
ended at +0.51 ns and its ECO rounds at +0.35 ns.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - What was seen
     - Cause and what changed
   * - D9
     - register file of 09b139a, release 1.6's flow
     - clock tree stage +1.44 ns; route stage -0.10 ns, recovery of the core reset at
       ``u_capture.capture_sample[9]``; after the ECO rounds -0.46 ns on 47 ends, which
       repair could not mend
     - the capture register's reset passed 9 buffers after the clock tree and 39 after
       routing: from ``reset_trunk_8`` at (372, 1746) um repair had buffered the trunk's
       200 loads as a chain that runs back and forth between x = 155 and 500 um along the
       west logic's edge. The same cluster of 200 that served layout D8 leaves repair a
       net too large to buffer as a tree
   * - D9b
     - the same netlist (D9's scan database), with a second level of reset buffers: every
       net with 100 or more reset pins after the trunks, each trunk's net among them, gets
       a ``sg13g2_buf_8`` for each cluster of about 16 registers
     - 252 branch buffers under the 20 trunks and on one net of 132 reset pins;
       placement -0.09 ns, clock tree +0.78 ns, global route +0.38 ns, route stage
       +0.58 ns; the capture register's reset passes 4 or 5 buffers
     - taken into the flow (commit fe0cd64); the row layout builds no trunks, and its
       placed DEF is unchanged by the new scripts
   * - D10
     - register file of 1cc59d6 (the release's), release 1.6's flow
     - ECO rounds +0.41 ns; not signed off
     - closes, but by the luck of its placement, as D9 shows
   * - D11
     - register file of 1cc59d6, two levels of reset buffers
     - 20 trunks and 249 branch buffers; route stage +0.87 ns, ECO rounds +0.68 ns
     - the release's layout; sign-off below

.. code-block:: text

   D9  route stage   -0.10   slack (VIOLATED)   u_capture.capture_sample[9]$_DFF_PP0_ (recovery)
   D9  ECO round 3   WNS -0.462, 47 ends, "Unable to repair all setup violations"
   D9b route stage    0.58   slack (MET)        u_capture.up_ready$_DFF_PP0_
   D11 ECO round 3   worst slack max 0.68

What was not run
----------------

D9, D9b and D10 were not signed off, and D9b stopped after routing.
