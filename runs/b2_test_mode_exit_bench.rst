B2: the test-mode exits in the testbench
========================================

The testbench of release 1.4 is release 1.3's with ``eco/test_mode_exit_tb.patch``, which
adds two exits from test mode with every reset pin high to the end of the ``tester`` run
(Liffey-ASRC checks beyond sign-off, section Test-mode exit in the testbench). Sign-off's
design check allows 12 runs and the bench already had 12, so the exits are phases of that
run rather than runs of their own. The bench patch was made at commit 7af01ec and run by
sign-off on the patched copy (``signoff run`` with each ECO configuration, ``--only
lock,design,bench,mutants``), and once with release 1.3's RTL under the patched bench.

On release 1.3's RTL
--------------------

With release 1.3's reset synchronizers the exit with stages at 1 fails, 200 errors in all.
The first lines::

   MISMATCH 1412983000: up_ready high after test_mode fell
   MISMATCH 1412983000: port 0: output not cleared after test_mode fell
   MISMATCH 1412991000: port 3: valid is 1 during the core reset
   NOTE 1413060000: test-mode exit with stages at 1: core reset for 0 edges, AXI reset for 0 edges
   MISMATCH 1413060000: core domain in reset for 0 edges after test_mode fell, expected 2 to 3
   MISMATCH 1413060000: AXI domain in reset for 0 edges after test_mode fell, expected 2 to 3
   MISMATCH 1413234000: read of 0x0004: 0x0000000f, expected 0x00000000 under mask 0x0000000f

The exit with stages at 0 passes on release 1.3, because two stages at 0 hold the domain in
reset for two edges already. On the patched RTL both exits pass, and every domain that the
bench counts measured 2 edges, the lower bound, in zero delay.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asrc_top``
     - ``asrc_port``
   * - bench time in sign-off, all 12 runs (limit 40 s)
     - 17.6 s (release 1.3: 18.5 s)
     - 19.5 s (release 1.3: 20.1 s)
   * - ``tester`` run alone
     - 2.95 s (0.93 s before the exits)
     - -
   * - default mutation draw caught
     - 30 of 30
     - 28 of 30
   * - control mutants caught
     - 19 of 20
     - 19 of 20

The machine ran other jobs at the time, so the bench times vary by a few seconds. The
survivors are those of release 1.3: the top's 108 and the partition's 12, 17 and 107. The
draws hit the exit flip-flops five times and each was caught.

Faults made by hand
-------------------

Each was made once in a scratch copy of the patched RTL and the ``tester`` run was run on it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - no exit in the partition's core domain
     - caught
   * - no exit in the partition's stream domain
     - caught
   * - no exit in the top's AXI domain
     - caught
   * - exit one edge short, top core or AXI
     - caught
   * - exit of 4 edges, top core or AXI
     - caught
   * - exit of 3 edges
     - passes, within the bound
   * - exit one edge short, partition core or stream
     - not caught

Nothing reaches a partition's core or stream domain at the ports before the top's core and
AXI domains are out of reset, so the bench cannot see a partition's lower bound. The delay
simulation's probes count those domains' edges (run record G2). The stream restart after
the exit assumes about 34 ns from the ``RATE_INC`` write to the stream domain, and the AXI
count of the exit with stages at 0 bounds that domain from above only, because it waits on
the core domain.

Not run: the gate simulation of the exits outside sign-off; sign-off's gate simulation ran
them on the synthesized and ECO netlists in the release run (R9).
