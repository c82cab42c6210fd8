R1: make signoff from a clean checkout
======================================

``make signoff`` ran in a fresh clone of commit e3d3248 with an empty build folder. It
rebuilt both levels from the RTL to GDS, ran the sign-off command on each, then the own
checks and the testbench's four-state and BIST fault runs. It took about an hour, most of
it the two DRC runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition sign-off
     - SIGNOFF PASS, 29 checks, record within 2% of runs S1
   * - top sign-off
     - 30 checks passed, record failed: that commit had no row for the top yet
   * - flat timing, scan shift, time-base latency, IR per macro
     - all PASS
   * - four-state runs and BIST fault test
     - PASS

The top's rebuilt layout gave exactly the figures that run S2 recorded (setup +0.20064 ns,
hold +0.094178 ns, 456,053 um2 of cells, 4,261,570 um of wire), so the flow repeats
exactly from committed files. The row that the record check missed was committed
afterwards with run S2, so a run of ``make signoff`` on a later commit is expected to pass
at both levels. That later run was not made in this session.
