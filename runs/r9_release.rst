R9: release 1.4
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 3a5add9 with an
empty build folder and an empty home folder, and exited 0 after 1,813 s. It rebuilt
release 1.3's layouts of both levels to GDS, ran the ECO stage on both, signed off both ECO
configurations, ran the own checks and built the hand-off package from the ECO variants.
``make own-checks-bad`` followed on the same build and exited 0, every bad case failing as
it should. Before it, ``signoff run --record`` of the partition's and then the top's ECO
configuration ran at commit f68c985 on a build that held R8's layouts (run E1 had made the
variants from them), both gave SIGNOFF PASS, and their figures went into
``runs/signoff.csv`` in commit d91b1d7. The record runs ran the kit's extra DRC rules and
passed.

The release changes the function in one place, the test-mode exit of every reset
synchronizer, and the layouts only on Metal1 to Metal4 and the vias between them.

Release 1.3 as rebuilt
----------------------

The rebuilt layouts of release 1.3 carry R8's SHA-256 (first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - R9
     - R8
   * - ``asrc_port`` GDS
     - ``e9fe87f992ee08a9``
     - ``e9fe87f992ee08a9``
   * - ``asrc_port`` netlist
     - ``bd9d58c860b1692a``
     - ``bd9d58c860b1692a``
   * - ``asrc_top`` GDS
     - ``ee7ce86ca2799dfc``
     - ``ee7ce86ca2799dfc``
   * - ``asrc_top`` netlist
     - ``03f11997b445ad7f``
     - ``03f11997b445ad7f``

The ECO variants equal those of run E1 and of the record runs: partition GDS
``7e8120b031b4eee9``, netlist ``c6c8e30b6efcd7dd``; top GDS ``1f9f8d256065bd2b``, netlist
``639910c05d375666``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS asrc_port-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asrc_top-eco: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 (release 1.3)
     - R9 (release 1.4)
   * - partition setup, hold
     - +1.207 ns, +0.040 ns
     - +1.207 ns, +0.040 ns
   * - top setup, hold
     - +0.107 ns, +0.016 ns
     - +0.106 ns, +0.016 ns
   * - flat timing setup, hold
     - +0.123 ns, +0.024 ns
     - +0.123 ns, +0.024 ns
   * - release by the second exit flip-flops, setup and hold (flat)
     - -
     - +0.609 ns (func, slow), +0.351 ns (func, fast)
   * - clock arrival, worst partition offset
     - +0.046 ns
     - +0.046 ns
   * - partition budgets, setup and hold
     - +0.361 ns, +0.042 ns
     - +0.361 ns, +0.042 ns
   * - power, partition and top
     - 18.75 mW, 97.40 mW
     - 18.75 mW, 97.41 mW
   * - cell area, partition and top
     - 488,464 um2, 385,916 um2
     - 488,464 um2, 385,916 um2
   * - spare cells in use, partition and top
     - 0, 0
     - 8, 7
   * - frozen check: cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0 on both levels
   * - frozen check: nets rerouted, partition and top
     - -
     - 22, 18
   * - frozen check: changes on Metal5, Via4, TopMetal1, TopVia1, TopMetal2, TopVia2
     - -
     - none on either level
   * - bench time in sign-off, partition (limit 40 s)
     - 20.1 s
     - 22.1 s (top 11.8 s)
   * - mutation check, default draw caught, top and partition
     - 30 and 28 of 30
     - 30 and 28 of 30

Own checks and hand-off
-----------------------

.. code-block:: text

   PASS flat-timing: setup 0.123 ns (reg2reg, func slow), hold 0.024 ns (reg2reg, func fast), R9 setup 1.348 ns (func slow), E5 setup 0.609 ns (func slow), E5 hold 0.351 ns (func fast), R8 hold 0.042 ns (func fast)
   PASS clock-arrival: largest offset +0.046 ns (u_port1 fast), AXI root +0.015 ns (fast), within 0.050 ns
   PASS ir-per-macro: worst memory pin 0.001%, both levels VDD 0.124%, VSS 0.158% (limits 1.5% a level, 3.0% in all)
   PASS spares asrc_port: every spare cell as placed and fixed, every pin that the change list moves on its net, ...
   PASS pin order of build/eco/asrc_top/final.def matches doc/pins/asrc_top.csv: 1369 pins, north 352, south 980, west 37

Scan shift, time-base latency, partition budgets, both spare checks and BIST on the ECO
netlists passed as well, and so did the four-state and BIST fault runs on the patched copy.
The hand-off package of both levels built from the ECO variants, and its 18 SDC read-backs
passed.

Failed on the way
-----------------

The first release run, in a fresh clone of commit d91b1d7, signed off the partition but not
the top: sign-off's mutation check could not start one of its bench runs (``prlimit: failed
to execute ... test=tester.sh: Text file busy``), an error of the machine's process start
while the check wrote its scripts, and it built no GDS of release 1.3, since the ECO stage
starts from the databases. Commit 3a5add9 makes ``make signoff`` build that GDS and print
its SHA-256. The run was made again from empty, with nothing else changed.
