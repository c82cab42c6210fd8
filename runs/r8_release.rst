R8: release 1.3
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit d775794 with an
empty build folder and an empty home folder, and exited 0 after 1,511 s. ``make
own-checks-bad`` followed on the same build in 39 s and exited 0, every bad case failing as
it should. Before it, ``make signoff SIGNOFF_FLAGS=--record`` ran at commit 343e16b on a
build from empty, and both levels gave SIGNOFF PASS and wrote their figures to
``runs/signoff.csv``, which the release commit carries.

The release changes no function. Its layouts differ from release 1.2's by the spare cells,
the AXI clock root and what follows from them in placement, the tree, routing and repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (release 1.2)
     - R8 (release 1.3)
   * - partition cells placed
     - 22,886
     - 22,966, of which 288 spare
   * - top cells placed
     - 15,770
     - 16,262, of which 504 spare
   * - partition cell area
     - 483,690 um2
     - 488,464 um2 (3,919 um2 spare)
   * - partition utilization
     - 56.2%
     - 56.48% (56.21% without the spares)
   * - top cell area
     - 376,751 um2
     - 385,916 um2 (6,858 um2 spare)
   * - partition setup, hold
     - +1.083 ns, +0.012 ns
     - +1.207 ns, +0.040 ns
   * - top setup, hold
     - +0.428 ns, +0.019 ns
     - +0.107 ns, +0.016 ns
   * - flat timing setup, hold
     - +0.444 ns, +0.012 ns
     - +0.123 ns, +0.024 ns
   * - clock arrival, worst partition offset
     - +0.037 ns
     - +0.046 ns
   * - AXI root against the core tree, slow and fast
     - 0.064 and 0.026 ns early (AXI registers' mean)
     - +0.012 and +0.015 ns at the mux (own check)
   * - partition budgets, setup and hold
     - +0.571 ns, +0.080 ns
     - +0.361 ns, +0.042 ns
   * - power, partition and top
     - 18.07 mW, 94.43 mW
     - 18.75 mW, 97.40 mW
   * - IR drop, both levels (VDD, VSS)
     - 0.121%, 0.151%
     - 0.124%, 0.158%
   * - hold cells at the top
     - 75
     - 125

The power rose with the spare flip-flops, which are loads of the clock trees, and with the
trees and repairs that followed. The top's setup margin fell because the AXI root no longer
comes early, which took 0.05 to 0.07 ns from the AXI to core transfers, and the rebuilt
layout lengthened them; the worst path in flat timing runs from ``u_regs.coef_ctrl[4]`` into
the register file's response register.

Sign-off
--------

Both levels gave SIGNOFF PASS with ``--release``: 30 checks passed at the partition and 31
at the top, with frozen, rebuilt, faults and, at the partition, levels having nothing to
judge. A number is the count of items judged.

.. list-table::
   :header-rows: 1

   * - Check
     - ``asrc_port``
     - ``asrc_top``
   * - ``lock``
     - pass (2)
     - pass (2)
   * - ``design``
     - pass (14)
     - pass (14)
   * - ``bench``
     - pass (16)
     - pass (20)
   * - ``coverage``
     - pass (3)
     - pass (3)
   * - ``mutants``
     - pass (2)
     - pass (2)
   * - ``gatesim``
     - pass (24)
     - pass (24)
   * - ``size``
     - pass (2)
     - pass (2)
   * - ``equiv``
     - pass (6)
     - pass (6)
   * - ``rtl``
     - pass (7)
     - pass (6)
   * - ``structure``
     - pass (6)
     - pass (7)
   * - ``crossings``
     - pass (10)
     - pass (8)
   * - ``frozen``
     - n/a
     - n/a
   * - ``placement``
     - pass (3)
     - pass (3)
   * - ``macros``
     - pass (15)
     - pass (7)
   * - ``grid``
     - pass (7)
     - pass (7)
   * - ``routing``
     - pass (6)
     - pass (6)
   * - ``antenna``
     - pass (1)
     - pass (1)
   * - ``power``
     - pass (4)
     - pass (8)
   * - ``ir``
     - pass (2)
     - pass (2)
   * - ``drc``
     - pass (3)
     - pass (3)
   * - ``lvs``
     - pass (12)
     - pass (10)
   * - ``corners``
     - pass (15)
     - pass (15)
   * - ``parasitics``
     - pass (3)
     - pass (3)
   * - ``slack``
     - pass (57)
     - pass (66)
   * - ``clocks``
     - pass (15)
     - pass (21)
   * - ``electrical``
     - pass (28)
     - pass (28)
   * - ``sdc``
     - pass (33)
     - pass (37)
   * - ``constrained``
     - pass (26)
     - pass (26)
   * - ``exceptions``
     - pass (3)
     - pass (3)
   * - ``rebuilt``
     - n/a
     - n/a
   * - ``levels``
     - n/a
     - pass (1)
   * - ``goals``
     - pass (2)
     - pass (4)
   * - ``faults``
     - n/a
     - n/a
   * - ``record``
     - pass (19)
     - pass (19)

.. code-block:: text

   SIGNOFF PASS asrc_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asrc_top: 31 passed; not applicable: frozen, rebuilt, faults

The testbench took 18.5 s (partition) and 20.1 s (top) for all its runs
(``rtl_simulation_s``). Coverage: lines 100% and 99.119%, branches 100% and 98.821%; the
mutation check caught 93.3% and 100% of the whole draws and 95% of both control draws.

The own checks on the same build:

.. code-block:: text

   PASS flat-timing: setup 0.123 ns (reg2reg, func slow), hold 0.024 ns (reg2reg, func fast), R9 setup 1.348 ns (func slow), R8 hold 0.042 ns (func fast)
   AXI root slow: functional input less test input +0.012 ns
   AXI root fast: functional input less test input +0.015 ns
   PASS clock-arrival: largest offset +0.046 ns (u_port1 fast), AXI root +0.015 ns (fast), within 0.050 ns
   PASS scan-shift: 16 chains of asrc_top, chains 0-3 mean 983.0, widest 0.0% off; chains 4-15 mean 1492.0, widest 0.0% off
   PASS timebase-latency: time base to the tb_count input registers in 2 stages, at most 4
   PASS ir-per-macro: worst memory pin 0.001%, both levels VDD 0.124%, VSS 0.158% (limits 1.5% a level, 3.0% in all)
   PASS partition-budgets: setup +0.361 ns (test, u_port3, func slow), hold +0.042 ns (north_inputs, u_port2, func fast)

The bad cases failed with setup -6.903 ns in flat timing and -4.319 ns in the budgets at a
4 ns period, the AXI root 0.852 ns early when clocked from the pin, chain 1 broken, ``u_port3``
at 2 and 3 stages, every rail over a 0.001% limit, a moved spare inverter, six differences
with two top pins swapped, and an unmatched port in a hand-off SDC.

Hand-off
--------

The hand-off package of both levels built, and its 18 SDC read-backs passed. The final GDS,
DEF and netlists of both levels carry the same SHA-256 as those of the record run at commit
343e16b and of a build of commit c629019, so the layouts rebuild exactly. First 16 digits:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``asrc_port.gds``
     - ``e9fe87f992ee08a9``
   * - ``asrc_port.v``
     - ``bd9d58c860b1692a``
   * - ``asrc_port.lef``
     - ``632ca56e0262554c``
   * - ``asrc_port_slow.lib``
     - ``99c5f32cabd67da9``
   * - ``asrc_top.gds``
     - ``ee7ce86ca2799dfc``
   * - ``asrc_top.v``
     - ``03f11997b445ad7f``
   * - ``asrc_top.lef``
     - ``0e94d861de17a553``
   * - ``asrc_top_slow.lib``
     - ``da9c09ccd8b8cd63``


Spare cells
-----------

``make spare-cells`` on the build of R8:

.. code-block:: text

   SPARES asrc_port: 288 cells in 16 groups, 3919.1 um2, 0.80% of 488464 um2 of standard cells
   SPARES asrc_port: utilization 56.48% with spares, 56.21% without, cells and macros over 1485694 um2 of core
   SPARES asrc_top: 504 cells in 28 groups, 6858.4 um2, 1.78% of 385916 um2 of standard cells
   PASS spares asrc_port: every spare cell as placed and fixed, its inputs on its group's ties but the flip-flops' clocks, its outputs open
   PASS spares asrc_top: every spare cell as placed and fixed, its inputs on its group's ties but the flip-flops' clocks, its outputs open

No sign-off check needed an entry for the spares. A first layout tied the spare flip-flops'
clocks low, as the plan first had it: sign-off's structure check then listed their clock
pins as undriven, which an ``[[allow]]`` entry can answer, and its constrained check failed
with 16 register clock pins without a clock in every mode, which no entry answers. The
flip-flops were therefore put on the clock of the logic beside each group, which the
specification now gives with its reason.

ECO trial
---------

``make eco-trial`` ran on the build of the record run at commit 343e16b, whose final GDS,
DEF and netlists of both levels carry the same SHA-256 as R8's. On each level the throwaway
change was made in a patched copy of the RTL and synthesized, and the ECO stage applied its
change list to the released database:

.. code-block:: text

   ECO spare spare_core_reset_0_inv_0 at 78.7 um
   ECO spare_core_reset_0_inv_0/A to net4686
   ECO output4686/A to eco_u_bist_mbist_fail_0__inverted
   ECO 1 spare cells connected, 3 nets touched
   ECO antenna violations: 0
   ECO router violations: 0
   ECO nets rerouted: spare_core_reset_0_tie_lo_1_net net4686 eco_u_bist_mbist_fail_0__inverted
   ECO stage 24 s

.. code-block:: text

   ECO u_regs._1363_/A1 feeds u_regs.missed[1] back and keeps its value
   ECO spare spare_grid_3_0_inv_0 at 122.3 um
   ECO spare_grid_3_0_inv_0/A to u_regs.missed\[1\]
   ECO u_regs._1158_/B2 to eco_u_regs_missed_1__inverted
   ECO 1 spare cells connected, 3 nets touched
   ECO antenna violations: 0
   ECO router violations: 0
   ECO nets rerouted: spare_grid_3_0_tie_lo_1_net u_regs.missed\[1\] eco_u_regs_missed_1__inverted
   ECO stage 29 s

On the partition the change inverts BIST fail flag 0 (``u_bist.mbist_fail[0]``, the first
history memory) at the partition's port, with a spare inverter of the group beside the core
reset synchronizer, 78.7 um away. At the top it inverts ``STATUS`` bit 9 (port 1's missed
flag, ``u_regs.missed[1]``) on read, with a spare inverter of the grid 122.3 um away; the
register's own next-state gate keeps the true value. Sign-off then ran on each variant with
``--only frozen,equiv,rtl,routing,antenna,drc,lvs,slack``, with the released DEF as the
frozen check's start:

.. list-table::
   :header-rows: 1

   * - Check
     - ``asrc_port`` variant
     - ``asrc_top`` variant
   * - ``frozen`` (base layers, outline, pins, pin order)
     - pass, 102 s
     - pass, 138 s
   * - ``equiv`` (against the resynthesized netlist)
     - pass, 61 s
     - pass, 92 s
   * - ``rtl`` (against the changed RTL)
     - pass, 483 s
     - pass, 195 s
   * - ``routing``
     - pass, 334 s
     - pass, 430 s
   * - ``antenna``
     - pass, 41 s
     - pass, 56 s
   * - ``drc`` (with the kit's extra rules)
     - pass, 1,036 s
     - pass, 2,381 s
   * - ``lvs``
     - pass, 474 s
     - pass, 543 s
   * - ``slack``
     - pass (+1.207 ns setup, +0.040 ns hold), 58 s
     - pass (+0.107 ns setup, +0.016 ns hold), 89 s

The frozen check's figures on both levels: 0 cells added, 0 removed, 0 resized, 0 moved, and
3 nets rerouted, the three that the change list touched (the signal, the inverter's output
and the spare's tie). The ECO stage took 24 s on the partition and 29 s on the top, with its
GDS, extraction and views; ``make eco-trial`` took 58 minutes in all, most of it the DRC
decks. The change stays in ``tests/cases/eco_trial`` and the release does not carry it.

Strict antenna deck
-------------------

``make antenna-strict`` ran on a build of commit c629019, whose final GDS of both levels
carry the same SHA-256 as R8's (``e9fe87f992ee08a9`` and ``ee7ce86ca2799dfc``), with 2
threads, in 41 minutes (15 for the partition, 26 for the top):

.. code-block:: text

   PASS strict antenna asrc_port: no marker
   PASS strict antenna asrc_top: no marker

Rebuilds by content
-------------------

``scripts/rebuild_check.sh --from`` R8's build folder, in a clone of d775794, passed all 11
cases in 118 s, and failed with ``--date-rule`` as it should. A ``make signoff
SIGNOFF_FLAGS=--release`` in another fresh clone of d775794, given a copy of R8's build
folder, remade no file but the content stamps and passed both levels again in 1,305 s (run
record C1).

Failed on the way
-----------------

* A first ECO trial on the partition inverted the ``sts_idle`` port with its register renamed
  in the RTL. Sign-off's frozen, equiv, antenna and slack checks passed, but
  rtl failed (``sts_idle`` among the registers' next states and resets), since the routed
  register kept its released name. The trial now inverts a port behind a register whose
  name the change keeps (``u_bist.mbist_fail[0]``).
* With the spare flip-flops' clocks tied low, sign-off's constrained check failed in every
  mode (16 register clock pins without a clock in the partition), and structure listed them
  as undriven. They were put on the clock beside their group.
* With the spare cells placed, the AXI root's copy of the tree's path was 0.111 ns (slow)
  early once routed, which the trim in the clock balance rounds answered (floorplan note,
  section Clocking).
* A whole sign-off run of both levels at commit c629019 passed every check but record, whose
  figures the spare cells had moved (cell area, power, the top's setup slack), and the top's
  levels check, which read the partition's failed record. The record run at 343e16b set the
  new figures.
* CI at commit 343e16b failed the partition's floorplan check on its 32 spare flip-flops as
  flops left without scan. Both floorplan checkers count the spares apart since d8d527b, and
  CI passed there in 564 s.

Not run
-------

The delay simulation, the register file proof with the glitch rule and the margin run of the
strict antenna deck with halved limits were not run on this release's layouts.
