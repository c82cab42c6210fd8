R10: release 1.5
================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 778cc27 with an empty
build folder and an empty home folder, and exited 0 after 1,376 s. It built both levels
from the RTL to GDS, signed off the partition and then the top, ran the own checks, built
the hand-off package and ran the four-state and BIST fault simulations. ``make
own-checks-bad`` followed on the same build and exited 0 after 61 s, every bad case failing
as it should. Before it, ``signoff run --record`` of both levels ran at commit 07e7003 on
one build, both gave SIGNOFF PASS with the kit's extra DRC rules, and commit 778cc27
records their figures. The release run's GDS of both levels carry the SHA-256 of the record
build (first 16 digits): ``asrc_port`` ``d78cd5b209d15e7e``, ``asrc_top``
``33d079803b26b193``.

Release 1.5 gates the clocks of both levels (power record W1) and carries release 1.4's
test-mode exit in the RTL. Every mask is new; the die, the outline, the pins and their
order are release 1.4's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS asrc_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asrc_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (release 1.4)
     - R10 (release 1.5)
   * - power, partition and top (top's own share)
     - 18.75 mW, 97.41 mW (22.41 mW)
     - 7.93 mW, 36.53 mW (4.80 mW)
   * - partition setup, hold
     - +1.207 ns, +0.040 ns
     - +1.335 ns, +0.034 ns
   * - top setup, hold
     - +0.106 ns, +0.016 ns
     - +0.496 ns, +0.016 ns
   * - clock-gating setup, hold (slow, fast), partition and top
     - -
     - +1.913 ns and +0.257 ns, +1.336 ns and +0.356 ns
   * - flat timing setup, hold
     - +0.123 ns, +0.024 ns
     - +0.273 ns, +0.026 ns
   * - release by the second exit flip-flops, setup and hold (flat)
     - +0.609 ns, +0.351 ns
     - +0.717 ns, +0.299 ns
   * - clock arrival, worst partition offset; AXI root
     - +0.046 ns; +0.015 ns
     - +0.047 ns; +0.004 ns
   * - partition budgets, setup and hold
     - +0.361 ns, +0.042 ns
     - +0.273 ns, +0.051 ns
   * - static IR drop, both levels
     - 0.158%
     - 0.070%
   * - synthesized cells, partition and the top's own
     - 17,799, 10,005 (patched copy)
     - 16,052, 7,846
   * - cell area, partition and top
     - 488,464 um2, 385,916 um2
     - 475,282 um2, 376,245 um2
   * - scan chains
     - 3 x 1,492, 4 x 983
     - 3 x 1,492, 2 x 985 and 2 x 984
   * - bench time in sign-off, partition (advice 40 s)
     - 22.1 s
     - 44 s
   * - mutation check, default draw caught, top and partition
     - 30 and 28 of 30
     - 29 and 27 of 30

Own checks, hand-off and simulations
------------------------------------

.. code-block:: text

   PASS flat-timing: setup 0.273 ns (reg2out, func slow), hold 0.026 ns (reg2reg, func fast), R9 setup 1.462 ns (func slow), E5 setup 0.717 ns (func slow), E5 hold 0.299 ns (func fast), R8 hold 0.051 ns (func fast)
   PASS clock-arrival: largest offset +0.047 ns (u_port0 fast), AXI root +0.004 ns (fast), within 0.050 ns
   PASS scan-shift: 16 chains of asrc_top, chains 0-3 mean 984.5, widest 0.1% off; chains 4-15 mean 1492.0, widest 0.0% off
   PASS ir-per-macro: worst memory pin 0.001%, both levels VDD 0.070%, VSS 0.062% (limits 1.5% a level, 3.0% in all)
   PASS partition-budgets: setup +0.273 ns (test, u_port3, func slow), hold +0.051 ns (north_inputs, u_port1, func fast)
   PASS pin order of build/asrc_top/final.def matches doc/pins/asrc_top.csv: 1369 pins, north 352, south 980, west 37

The time-base latency (2 stages), both spare checks (every spare free), the partition's
pin order, the top's gated blocks against release 1.4, BIST on the final netlists and the
hand-off's 18 SDC read-backs passed as well, and so did the four-state runs and the BIST
fault runs on the RTL and the netlists.

On the record build, whose GDS are those of the release run, we also ran:

* ``make delay-sim``: slow and fast, 61,844 of 61,844 cycles equal to the zero-delay run,
  109 instants 3.469 to 6.902 ns after a core edge, all 20 exits at 2 edges; timing-check
  violations only at scan inputs, held resets, synchronizers and, once at the slow corner,
  an AXI gate's enable in an exit. ``delay-sim-bad``, ``delay-sim-bad-crossing`` and
  ``delay-sim-probes-bad`` failed as they should.
* ``make eco-stops``: the test change passes the ECO stage on the partition's layout, and
  each of the 12 bad inputs is refused with its own message.
* ``make antenna-strict``: no marker on either level's GDS.
* CI from a fresh clone of commit b5144a6 with an empty home folder: exit 0 after 692 s.

Failed on the way
-----------------

The first record round failed the partition's crossing check: scan chain 2 ended on a
stream-domain flip-flop that drove ``scan_out``, which func times against ``core_clk``. The
stitcher now ends every chain on a core-clock flip-flop. The top's gate simulation had
failed before that in all 24 runs with random start states, because a domain whose reset
is low from the first instant reaches a register only on a clock edge, and the partition's
gates were closed in reset; every partition gate now opens in its domain's reset. The
delay simulation's zero-delay run then saw the ports' N and CTS unknown: the partition's
rate register, which has no reset, sat behind a gate on its compare, which stayed unknown,
so it went back to the free clock. The next top record run failed its antenna check on two
nets into partition pins (``test_mode`` at ``u_port0``, 760.75, and ``coef_write`` at
``u_port2``, 686.10, against 200 on Metal5), where the router's repair found no row; the
routed repair now places a diode beside such a pin. Its first version placed diodes on
seven nets after the first check, and four of them, each also a scan input's net, came out
open in sign-off's extraction for a cause that was not found; the diodes now go in only for
the nets that a round of the repair leaves, two in this layout.

Not run
-------

The kit's extra DRC rules and density in the release run (the record runs ran the extra
rules), the typical corner and OCV derate in the delay simulation, and power at other
corners or workloads.
