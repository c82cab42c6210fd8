T4: an AXI clock root that follows the core tree
================================================

The AXI registers of release 1.2 were clocked early against the core tree, 0.053 ns at the
slow corner and 0.061 ns at the fast one by the clock tree step's own figures, over the
plan's 0.050 ns, and one hold buffer answered it on a transfer from an AXI register into a
core register. The hand-off SDC files also counted every port budget from a reference
register chosen at the slow corner. We rebuilt the top from its placed database with a new
AXI root and wrote the hand-off constraints one corner at a time. The partition was not
changed.

The first build ran ``make gds-top views-top`` from an empty build folder at commit 67010eb.
Its top netlist and GDS equal release 1.2's (run R7) by SHA-256, and its sign-off slack
figures are R7's. The second rebuilt the top from the same placed database with the changes
of this record. Each build was judged by ``signoff run signoff/asrc_port.toml --only
slack,electrical`` (the partition's run, which the own checks read), ``make slack-top``,
``make flat-timing clock-arrival partition-budgets`` and ``make handoff``.

Cause
-----

The tree builder balances the AXI registers with the core registers from the test input of
the AXI clock mux, which the core tree drives. ``axi_clk`` reached the functional input
through a chain of six ``sg13g2_buf_4`` placed next to the mux. The tree's path from the
``core_clk`` pin to the test input has five stages (``sg13g2_buf_16``, ``sg13g2_buf_16``,
``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_8``) and about 1 mm of wire. On the
sign-off extraction the chain's delay, which is cell delay alone, grew 2.40 times from fast
to slow, and the tree's path with its long wires grew 2.33 times.

The chain was also sized on placement estimates, which give a wire the same RC at both
corners. They showed the chain 0.053 ns (slow) and 0.061 ns (fast) early, and the routed
layout's sign-off extraction put it 0.072 ns and 0.039 ns early. One ``sg13g2_buf_4`` more
adds 0.125 ns at the slow corner, so no chain of that cell met both corners.

Fix
---

The clock tree step follows the tree back from the mux's test input to the ``core_clk`` pin
and puts the same buffers in the same order on the functional input, each one row above its
counterpart in the tree, so that each stage drives about as much wire as the tree's. The
stage nearest the pin sees the longer wire from the ``axi_clk`` pin, which lies 364 um east of
the ``core_clk`` pin, and the tree's stages drive their other branches too. These two nearly
cancel.

A first try with the same five buffers placed next to the mux was 0.254 ns (slow) and
0.139 ns (fast) early on the estimates, since it had none of the tree's wire.

The ECO rounds now print the offset on the extraction they read (``AXI ROOT routed``), and
the own clock arrival check judges the arrival at the mux's two inputs against the same
0.050 ns as the partitions. Its bad case now also joins the mux's functional input to the
``axi_clk`` port, and it failed on both corners (-0.735 ns and -0.331 ns). The check also
fails on the release 1.2 layout, at -0.072 ns (slow).

The hand-off writes one SDC a mode and corner, each in a session with that corner's
libraries and extraction, so that the helper picks the register nearest that corner's mean
arrival. The read-back reads each at its own corner, and its bad case renames a port in the
partition's func SDC of the fast corner.

.. code-block:: text

   AXI ROOT chain: sg13g2_buf_16, sg13g2_buf_16, sg13g2_buf_4, sg13g2_buf_8, sg13g2_buf_8
   AXI ROOT routed slow: functional input 0.839 ns, test input 0.841 ns, offset -0.002 ns
   AXI ROOT routed fast: functional input 0.345 ns, test input 0.360 ns, offset -0.015 ns
   PASS clock-arrival: largest offset +0.045 ns (u_port3 fast), AXI root -0.015 ns (fast), within 0.050 ns
   REFERENCE func fast axi_clk u_regs.g_port[3].u_slice.rate_inc[15]$_DFFE_PN0P_/CLK: mean arrival 0.954 ns, reference +0.0 ps
   REFERENCE func typ axi_clk u_regs.write_data[1]$_DFFE_PP0P_/CLK: mean arrival 1.427 ns, reference -1.5 ps

Results
-------

Offsets are the functional input's arrival less the test input's, or the AXI registers'
mean arrival less that of the top's core registers, each the mean of the early and late
rising arrival. Hold figures are at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 layout
     - T4
   * - AXI clock mux inputs, sign-off extraction, slow and fast
     - -0.072 ns, -0.039 ns
     - -0.002 ns, -0.015 ns
   * - same on placement estimates (clock tree step)
     - -0.053 ns, -0.061 ns
     - -0.060 ns, -0.043 ns
   * - AXI registers against the top's core registers, slow and fast
     - -0.074 ns, -0.028 ns
     - -0.003 ns, -0.005 ns
   * - top sign-off setup (func, slow)
     - +0.428 ns (core reset recovery)
     - +0.176 ns (``u_regs.address[2]`` to ``s_axi_rdata[17]``)
   * - top sign-off hold
     - +0.019 ns (func)
     - +0.001 ns (shift), +0.018 ns (func)
   * - flat timing, worst setup and hold
     - +0.444 ns, +0.012 ns
     - +0.176 ns, +0.012 ns
   * - clock arrival, worst partition offset
     - +0.037 ns (``u_port3``, fast)
     - +0.045 ns (``u_port3``, fast)
   * - partition budgets, worst setup and hold
     - +0.571 ns, +0.080 ns
     - +1.168 ns, +0.071 ns
   * - worst hold from an AXI register into a core register (func)
     - +0.025 ns, with one hold buffer on that class
     - +0.036 ns, with none
   * - hold buffers at the top
     - 75
     - 72
   * - hand-off reference register off its corner's mean, typical and fast
     - 2.3 to 6.9 ps, 1.8 to 14.0 ps
     - 0.0 to 1.5 ps, 0.0 ps
   * - cell area at the top without fill
     - 376,751 um2
     - 377,671 um2

The hold buffer that the early root called for (``hold6357``, from slice 1's
``channel[0][1]`` into ``cfg_gain[1]``) is no longer needed. The hold repair of the third ECO
round left that path without one, and it holds with +0.045 ns at the fast corner, where it
had +0.063 ns with the buffer. No path from an AXI register into a core register has a hold
buffer in T4. The worst of them is a scan stitch into ``u_capture.bc_sample[711]`` with
+0.036 ns, and the worst functional transfer, into slice 3's ``cfg_n[5]``, has +0.042 ns.
These hold figures come from a timing session of our own on the sign-off extraction, since
sign-off's report lists only the worst paths of each group.

Every check that ran passed: sign-off's slack and electrical checks on both levels, flat
timing, clock arrival, partition budgets, time-base latency, pin order, scan shift, the
hand-off package with 18 read-backs, and the bad cases of clock arrival and of the hand-off
read-back.

Lower margins
-------------

* Setup at the top fell from +0.428 ns to +0.176 ns. The worst path is now the AXI read
  data select across the strip, from ``u_regs.address[2]`` to ``s_axi_rdata[17]``, which had
  +0.700 ns in release 1.2. Both of its ends are behind the AXI root, and its required time
  is 0.06 ns later than before. The loss is in the data path, 0.52 ns longer through nearly
  the same cells on slightly longer wires, so it comes from the changed layout of the strip
  and not from the clocks.
* Hold in shift at the fast corner fell from +0.023 ns to +0.001 ns, on ``scan_in[0]`` into
  slice 0's ``n_value[3]``. Release 1.2 had a buffer there from the shift round, and this
  time that round saw the path above its 0.005 ns margin. In shift the AXI registers take
  ``core_clk`` through the test input, which the new root does not touch.
* The worst partition clock offset rose from +0.037 ns to +0.045 ns at the fast corner,
  from the partition clock chains that the ECO rounds size again on the new layout.

Not checked here
----------------

* The whole sign-off of either level was not run: DRC, LVS, antennas, IR drop, the clock
  and levels checks, the testbench on the netlists and the release bars. Neither was the own
  IR check, BIST on the final netlists or the delay simulation.
* The new AXI root was measured on this one layout. The clock tree step follows whatever
  path the builder gives the test input, and stops if that path holds anything other than a
  buffer.
* The flow was run twice from the final scripts and gave the same final DEF and netlist.
