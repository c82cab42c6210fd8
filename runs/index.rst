Runs
====

Each row is one run of the flow or of sign-off that decided something. WNS, TNS and hold are
at the slow corner for setup and the fast corner for hold, in ns, unless the record says
otherwise. Area is the core's cell area without fill. A dash means the stage did not produce
that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - 8c36094
     - asrc_port
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 399,938
     - :doc:`p1_first_synthesis`
   * - P2
     - 8c36094
     - asrc_port
     - global placement, scan stitched
     - +1.13
     - 0
     - -0.63 (slow, no tree)
     - -
     - -
     - 506,742
     - :doc:`p2_first_placement`
   * - S1
     - aa08900
     - asrc_port
     - routed, whole sign-off
     - +1.083
     - 0
     - +0.012
     - 0
     - 0
     - 483,690
     - :doc:`s1_partition_signoff`
   * - T1
     - 01a49a2
     - asrc_top
     - global placement, scan stitched
     - +0.44
     - 0
     - +0.27 (slow, no tree)
     - -
     - -
     - 257,202 (synthesized)
     - :doc:`t1_top_placement`
   * - S2
     - 3705256
     - asrc_top
     - routed, whole sign-off
     - +0.201
     - 0
     - +0.094
     - 0
     - 0
     - 456,050
     - :doc:`s2_top_signoff`
   * - R1
     - e3d3248
     - both
     - clean rebuild, whole sign-off, own checks
     - +0.201
     - 0
     - +0.094
     - 0
     - 0
     - 456,053 (top)
     - :doc:`r1_clean_signoff`
   * - B1
     - fe3d216
     - asrc_top
     - testbench and mutation check
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b1_bench_failures`
   * - M1
     - 482f8bd
     - asrc_top
     - testbench and mutation check
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m1_mutation_survivors`
   * - T2
     - cb631c8
     - asrc_top
     - routed, sign-off slack, clocks and antenna, own flat checks
     - +0.297
     - 0
     - +0.017
     - 0
     - 0
     - 381,880
     - :doc:`t2_clock_balance`
   * - R2
     - 84575c1
     - both
     - clean rebuild, release sign-off, own checks, hand-off
     - +0.297
     - 0
     - +0.017
     - 0
     - 0
     - 381,880 (top)
     - :doc:`r2_release`
   * - R3
     - f6d4262
     - both
     - clean rebuild, release sign-off, own checks, hand-off
     - +0.297
     - 0
     - +0.017
     - 0
     - 0
     - 381,880 (top)
     - :doc:`r3_release`
   * - X1
     - f6d4262
     - asrc_top
     - nets across the north strip, counted on the routed DEF of R3
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`x1_strip_cross_section`
   * - T3
     - 92d070a
     - asrc_top
     - routed with the 219.24 um strip, sign-off slack, clocks, antenna and routing, own flat checks
     - +0.428
     - 0
     - +0.019
     - 0
     - 0
     - 376,751
     - :doc:`t3_strip_floorplan`
   * - R4
     - c7dbb65
     - both
     - clean rebuild, release sign-off, own checks, hand-off (release 1.1)
     - +0.428
     - 0
     - +0.019
     - 0
     - 0
     - 376,751 (top)
     - :doc:`r4_release`
   * - A1
     - f6d4262, c7dbb65
     - asrc_top
     - release 1.0 against release 1.1, from R3 and R4
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`a1_release_comparison`
   * - R5
     - 7f46f41
     - both
     - clean rebuild, release sign-off, own checks, hand-off
     - +0.428
     - 0
     - +0.019
     - 0
     - 0
     - 376,751 (top)
     - :doc:`r5_release`
   * - R6
     - a93224e
     - both
     - clean rebuild, release sign-off, own checks, hand-off (release 1.1, final code commit)
     - +0.428
     - 0
     - +0.019
     - 0
     - 0
     - 376,751 (top)
     - :doc:`r6_release`
   * - M2
     - 04b7046
     - both
     - testbench, mutation check with three seeds, coverage, toggles, mutant proofs
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m2_survivor_tests`
   * - G1
     - 673e9e8
     - both
     - delay simulation of release 1.1's netlists, register file proof with glitch checks
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`g1_delay_simulation`
   * - R7
     - 1290352
     - both
     - clean rebuild, release sign-off, own checks, hand-off (release 1.2, final code commit)
     - +0.428
     - 0
     - +0.019
     - 0
     - 0
     - 376,751 (top)
     - :doc:`r7_release`
   * - T4
     - 9c37244
     - asrc_top
     - routed with the AXI root copied from the core tree, sign-off slack and electrical, own flat checks, hand-off by corner
     - +0.176
     - 0
     - +0.001 (shift)
     - 0
     - 0
     - 377,671
     - :doc:`t4_axi_root`
   * - X2
     - 67010eb
     - both
     - the kit's antenna deck in its strict form on release 1.2's GDS, ratios with halved limits
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`x2_strict_antenna`
   * - M3
     - 343e16b
     - both
     - testbench with memory faults and test mode, mutation check with seeds 1 to 5, coverage, toggles
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m3_memory_faults`
   * - C1
     - 3466f01, and the release commit
     - both
     - rebuilds by content: a fresh clone with an earlier build folder, every file touched, one script changed
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c1_rebuild_by_content`
   * - R8
     - d775794
     - both
     - clean rebuild, release sign-off, own checks, hand-off, ECO trials, strict antenna deck (release 1.3)
     - +0.107
     - 0
     - +0.016
     - 0
     - 0
     - 385,916 (top)
     - :doc:`r8_release`
   * - E1
     - 427c71f
     - both
     - ECO stage of the test-mode exit on R8's layouts, whole sign-off of both ECO variants, own checks, strict antenna deck
     - +0.106
     - 0
     - +0.016
     - 0
     - 0
     - 385,916 (top)
     - :doc:`e1_test_mode_exit_eco`
   * - B2
     - 7af01ec
     - both
     - testbench exits from test mode on the patched RTL and on release 1.3's, mutation check of both ECO configurations
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b2_test_mode_exit_bench`
   * - G2
     - a09e7b8
     - both
     - delay simulation of the test-mode exits on release 1.4's ECO netlists, patched RTL and release 1.3's netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`g2_exit_delay_simulation`
   * - R9
     - 3a5add9
     - both
     - clean rebuild of release 1.3 to GDS, ECO stage, release sign-off of both ECO configurations, own checks, hand-off (release 1.4)
     - +0.106
     - 0
     - +0.016
     - 0
     - 0
     - 385,916 (top)
     - :doc:`r9_release`
   * - R10-
     - b4d90da
     - both
     - record rounds that failed before the release: partition crossings (chain end on a stream flip-flop), top gate simulation from random states (gates closed in reset), four-state delay simulation (rate register's compare), top antenna on two partition pins, then four nets open after the first diode placement
     - +0.493
     - 0
     - +0.015
     - 0
     - 0
     - 376,245 (top)
     - :doc:`r10_release` (section Failed on the way)
   * - W1
     - 07e7003
     - both
     - record runs of release 1.5, power by unit against release 1.4 (run R9)
     - +0.496
     - 0
     - +0.016
     - 0
     - 0
     - 376,245 (top)
     - :doc:`w1_clock_gating_power`
   * - R10
     - 778cc27
     - both
     - clean rebuild of release 1.5 to GDS, release sign-off of both levels, own checks, hand-off, delay simulation, ECO stops (release 1.5)
     - +0.496
     - 0
     - +0.016
     - 0
     - 0
     - 376,245 (top)
     - :doc:`r10_release`
   * - M4
     - 1843632
     - asrc_port
     - own tests and a proof for the three survivors of release 1.5's default mutation draw
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`m4_partition_survivor_tests`
   * - X3
     - 4bc7d1c
     - asrc_top
     - route stage rebuilt from release 1.5's clock tree with the partition-pin diodes at the first check, in the first version and with bracket-free names, through ECO and fill, then sign-off's parasitics, routing, antenna, placement, LVS, slack and electrical checks
     - +0.497
     - 0
     - +0.016
     - -
     - 0
     - 376,287 (top)
     - :doc:`x3_diode_open_nets`
   * - T5
     - 25cfa7f
     - asrc_top_2x2
     - first placements and routes of the derivative layout, D1 to D8: shared logic regions, pin-strip regions, reset trunks, routability-driven placement, chain sizes searched in full; D5 signed off in full and D7 by its slack run
     - +0.354 (D7)
     - 0
     - +0.004 (D7)
     - 0
     - 0
     - -
     - :doc:`t5_derivative_layout`
   * - R11
     - 3690ca4
     - all three
     - clean rebuild of release 1.6 to GDS, release sign-off of the partition, the row top and the derivative, own checks of all three, hand-off, derivative's delay simulation (release 1.6)
     - +0.354 (asrc_top_2x2)
     - 0
     - +0.004 (asrc_top_2x2)
     - 0
     - 0
     - 375,425 (asrc_top_2x2)
     - :doc:`r11_release`
   * - B3
     - 09b139a
     - asrc_top
     - own testbench of coefficient writes that meet a core reset, on release 1.6's register file, on an answer after the write and on the write carried through the reset; the sign-off testbench on the answer after the write
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b3_coef_write_reset`
   * - T6
     - fe0cd64
     - asrc_top_2x2
     - the derivative laid out again on release 1.7's register file: D9 and D10 with one level of reset trunks, D9b and D11 with a second level of branch buffers; D11 signed off
     - +0.854 (D11)
     - 0
     - +0.019 (D11)
     - 0
     - 0
     - 372,077 (D11)
     - :doc:`t6_derivative_relayout`
   * - R12
     - 2887d25
     - all three
     - clean rebuild of release 1.7 to GDS, release sign-off of the partition, the row top and the derivative, own checks of all three, hand-off, both tops' delay simulations, strict antenna deck on both tops (release 1.7)
     - +0.759 (asrc_top)
     - 0
     - +0.009 (asrc_top)
     - 0
     - 0
     - 376,319 (asrc_top)
     - :doc:`r12_release`
