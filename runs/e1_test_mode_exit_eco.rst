E1: the test-mode exit as a metal-only ECO
==========================================

Release 1.4 makes the test-mode exit of the specification (section Scan) in metal on
release 1.3's layouts. The build folder held run R8's layouts, which make took as they stood
(same content, so no stage was redone). ``make eco`` then ran the ECO stage on both levels
at commit 427c71f in 62 s, resynthesis and views included, and both ECO configurations were
signed off whole (``signoff run signoff/asrc_port_eco.toml``, then the top's). The testbench
patch came later (commit 7af01ec), so these two runs judged the patched RTL with release
1.3's bench.

The stage
---------

The first route of the top branched the AXI synchronizer's clear inverter from
``test_mode``'s Metal5 wire with a new Via4, and the comparison stopped the stage::

   ECO STOP: net net6711 changes on a held layer

In its incremental mode, on a design read from DEF, the global router had made no guides for
the changed nets, so the detailed router took any layer. Two changes followed. The top's
change list takes one inverter for both synchronizers, beside the core one. The global
router routes the whole copy once with only the layers below Metal5, which gives the changed
nets guides there, while the detailed router keeps the released range: a range that stops
at Metal4 made it reroute every net with wiring above (1,193 in the partition). No other change was needed. Each level's stage printed::

   ECO 8 spare cells, 24 pins moved, 16 nets routed in full, 3 nets gain branches
   ECO router violations 0
   ECO antenna violations 0
   ECO other nets moved by the router, below the held layers: 3 coef_rdata[0] mbist_addr[8] net4618
   ECO comparison passed

   ECO 7 spare cells, 22 pins moved, 15 nets routed in full, 3 nets gain branches
   ECO router violations 0
   ECO antenna violations 0
   ECO other nets moved by the router, below the held layers: 0
   ECO comparison passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asrc_port``
     - ``asrc_top``
   * - spare cells taken
     - 8 in 2 groups
     - 7 in 2 groups
   * - nets that kept their wiring and gained a branch (new wire)
     - ``test_mode_buffered4956`` (12.2 um for two branches), two tie-high nets (17.5 um)
     - ``net6711`` (10.7 um), two tie-high nets (7.2 um)
   * - nets routed in full
     - 16: two second-stage nets, 8 new nets, 6 tie nets that lost pins
     - 15: two second-stage nets, 7 new nets, 6 tie nets
   * - longest new route
     - 43.6 um (a tie net)
     - 108.6 um (the shared clear, Metal2 to Metal4)
   * - frozen check: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - frozen check: nets rerouted
     - 22
     - 18
   * - frozen check: Metal5, Via4, TopMetal1, TopVia1, TopMetal2, TopVia2
     - 0 changes each
     - 0 changes each
   * - setup, hold (sign-off)
     - +1.207 ns, +0.040 ns (R8: +1.207, +0.040)
     - +0.106 ns, +0.016 ns (R8: +0.107, +0.016)
   * - power
     - 18.75 mW
     - 97.41 mW (R8: 97.40)

An XOR of each level's GDS with release 1.3's, made with KLayout outside the flow, found
differences on Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 of the partition and on
no other layer. The three neighbours that the router moved in the partition stay on Metal2
to Metal4. ``make eco-stops`` then showed each stop of the stage on its bad input, twelve in
all.

Sign-off of the variants
------------------------

Both runs passed every check but two that a release run settles: ``record`` (no row yet
for the ECO configurations in ``runs/signoff.csv``) and, at the top, ``levels``, which
reads the partition's verdict. The partition's ``crossings`` check took one crossing on the
new entry ``reset/spare_stream_reset_0_dff_1``. An entry that names ``test_mode`` as a
crossing into the exit flip-flops was tried and failed as matching nothing, since
``test_mode`` is held by case analysis in every mode. The partition's DRC took 1,070 s, the
top's 1,638 s.

The own checks on these runs passed. Flat timing gives the release by the second exit
flip-flops (review case E5) at +0.609 ns setup (func, slow) and +0.351 ns hold (func, fast),
and the rest as in R8: setup +0.123 ns, hold +0.024 ns, worst partition clock offset
+0.046 ns, partition budgets +0.361 and +0.042 ns. The strict antenna deck found no marker
on either ECO GDS.

Not run here: the delay simulation of the exit (run record G2) and the release run (R9).
