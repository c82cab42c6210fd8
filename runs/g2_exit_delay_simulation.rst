G2: the test-mode exit of release 1.4 with delays
=================================================

Release 1.4 gives every reset synchronizer two exit flip-flops, cleared while ``test_mode``
is 1, so that a domain stays in reset for at least 2 and at most 3 rising edges of its clock
after ``test_mode`` falls, whatever scan left in its stages (Liffey-ASRC specification,
Scan). The testbench sees that bound only at the ports of the top's core and AXI domains.
We added the exit to the delay testbench, which can probe inside the netlists, and ran it on
release 1.4's routed netlists of both levels with the parasitics of the ECO sign-off runs,
built from commit 7af01ec.

The exits
---------

The testbench runs the sequence of run record G1 and then two exits, each ended by a new
configuration and frames on all four ports:

* ports disabled, source and stream clocks stopped, then 1,500 shift cycles at 25 MHz with
  ``scan_in`` all ones (first exit) or all zeros (second exit), which leave both stages of
  every synchronizer at that value;
* ``scan_en`` low and ``test_mode`` falling with every reset pin high and the core clock
  stopped low, 10 ns before it starts again. In the second exit ``axi_clk`` and stream 0's
  clock are high at the fall, so their test-mode muxes give the AXI domain and port 0's
  stream domain a short rising edge;
* every register read back against its reset value, the ports configured and every
  coefficient loaded as after power-up, the stream clocks started, and the ports enabled.

For each of the ten domains the testbench takes the reset at the test-mode mux that drives
the domain's resets (for example ``_0816_`` in each partition for the core domain) and the
clock at the tree leaf of the synchronizer (``clknet_leaf_107_core_clk``). It counts every
rising edge while the reset is asserted, checks that the stages held the stale value before
the fall, and fails outside 2 to 3 edges. ``make eco-delay-sim`` runs it without delays and
with SDF delays at slow and fast, and the trace comparison of run record G1 applies with
one change, given below.

Bound
-----

Rising edges of each domain's clock with its reset asserted after ``test_mode`` fell:

.. list-table::
   :header-rows: 1

   * - Domain
     - Stages at 1: zero, slow, fast
     - Stages at 0: zero, slow, fast
   * - core of ``u_port0`` to ``u_port3``
     - 2, 2, 2
     - 2, 2, 2
   * - stream of ``u_port0``
     - 2, 2, 2
     - 2, 2, 2 (one of them the short edge)
   * - stream of ``u_port1`` to ``u_port3``
     - 2, 2, 2
     - 2, 2, 2
   * - top core
     - 2, 2, 2
     - 2, 2, 2
   * - top AXI
     - 2, 2, 2
     - 2, 2, 2 (one of them the short edge)

The short edges reach the leaves 2.133 ns (stream 0) and 3.576 ns (AXI) after the fall at
slow, 0.853 ns and 1.533 ns at fast, and in the same time step without delays. Each is
counted and takes the first exit flip-flop to 1, so the domain leaves reset one functional
edge earlier than the others, which stays within the bound. The first core edge after the
fall reaches the leaves 16.71 to 16.82 ns after it at slow and 15.30 to 15.40 ns at fast.

Trace comparison
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - SDF cells matched
     - 106,116 of 106,116
     - 106,116 of 106,116
   * - path delays applied
     - 439,270 of 439,270
     - 439,270 of 439,270
   * - wire delays applied
     - 292,496 of 292,496
     - 292,496 of 292,496
   * - timing checks applied
     - 365,624
     - 365,620
   * - cycles equal to the zero-delay run
     - 61,844 of 61,844
     - 61,844 of 61,844
   * - sample instants, after a core edge
     - 109, 3.47 to 6.90 ns
     - 109, 3.47 to 6.90 ns
   * - run time, delayed run and probe run
     - 146 s and 170 s
     - 147 s and 215 s

The sequence now takes 61,857 core cycles (631 us) and the zero-delay run 9 s. The whole of
``make eco-delay-sim`` took 698 s.

.. code-block:: text

   OUTPUTS slow: 61844 of 61844 cycles equal
   VIOLATIONS slow: 5081 on 97 instances, by cause reset 2, scan-input 5079
   DELAY SIMULATION PASS slow
   OUTPUTS fast: 61844 of 61844 cycles equal
   VIOLATIONS fast: 1841 on 95 instances, by cause scan-input 1841
   DELAY SIMULATION PASS fast

Every violation was traced to its pin by the probe run. At slow two are on ``D`` of
``coef_wdata`` registers of slices 2 and 3 at 32.3 ns, held in reset at power-up. All others
are ``SCD`` setup checks with ``SCE`` low on 95 registers, the chain links of run record G1,
1,137 of them at slow and 394 at fast in the configuration and frames after the exits. No
check fired in the shifts or at the falls, so the exit flip-flops met recovery even at the
short edges. As in G1, the simulator reports 20 negative limit pairs at slow that it cannot
meet together, which we did not trace.

Failures on the way
-------------------

The first two slow runs failed the comparison:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles differing
     - Instants outside the guard window
   * - first
     - 1,047, port 0 after the second exit
     - 12
   * - with the stream clocks held
     - 1,554, ports 0 and 2 after the first exit
     - 0
   * - with every coefficient loaded again
     - 0
     - 0

* After power-up a stream domain runs from the third rising edge after the fall that
  releases its pin, which the testbench places in the guard window. After an exit it runs
  from the third edge of its clock, or the second after a short edge, so its instants moved
  up to 5.3 ns in the core cycle and came as close as 2 ps to the edge. The testbench now
  starts each stream clock that many periods later after an exit.
* The shift with ones drives the BIST controller's registers to 1, and the coefficient
  memories take writes through their BIST port. In the zero-delay run 15 words of port 0's
  two memories and 11 of port 2's even memory changed. The testbench loaded only part of
  the coefficients again, and with the words left over the samples of ports 0 and 2
  differed with and without delays. It now loads all of them, as after power-up. We did not
  compare the memories of the delayed run.
* The comparison counted ``bist_done`` and ``bist_fail`` in shift cycles too, where they show
  the chains' contents, and reported a failing memory. It now judges them in functional
  cycles only.

Patched RTL and release 1.3
---------------------------

``make eco-delay-sim-rtl`` runs the same testbench on the patched RTL without delays (3 s).
The chains are not stitched there, so the stages take their zeros from the reset pins in
capture cycles that end before the fall. Every domain holds its reset for 2 edges in both
exits, and the two short edges arrive in the time step of the fall.

``make eco-delay-sim-bad`` runs it on release 1.3's routed netlists without delays, and the
first exit fails as it must:

.. code-block:: text

   EXIT FAIL stages 1: up_ready 1 after test_mode fell
   EXIT FAIL stages 1: port 0 outputs not cleared after test_mode fell
   EXIT stages 1, u_port0 core: reset for 0 edges, first 0.000 ns after the fall, never asserted
   EXIT FAIL stages 1, u_port0 core: reset for 0 edges after test_mode fell, expected 2 to 3
   EXIT FAIL stages 1, top AXI: reset for 0 edges after test_mode fell, expected 2 to 3
   EXIT run stopped after 11 failures

All six core and AXI domains are never reset. The run stops there, because domains out of
reset with shifted state may not answer again, so release 1.3's stream domains and its
second exit are not shown.

Not checked
-----------

* The upper end of the bound. Every fall lies at least 15 ns before the next core edge at the
  leaves, so no exit flip-flop misses its first edge and no domain holds 3 edges. A fall
  with the core clock running, close to its edge, was not simulated.
* Short edges in the other three stream domains, and exits with random scan data.
* Edges at registers on other leaves of each tree. Each domain's clock is taken at its
  synchronizer's leaf only.
* The typical corner and the OCV derate, as in G1.
* The netlist probes name release 1.3's and 1.4's synthesized nets (``_0816_``,
  ``_2550_``). A new synthesis renames them, and elaboration then fails.
