G1: release 1.1's netlists with delays, and the register file proof with the glitch rule
=======================================================================================

Release 1.1's netlists had only zero-delay simulation, in sign-off's gate simulation and in
our BIST and scan tests, and the register file's proof against release 1.0 ran with the
equivalence checker's glitch rule off. Both were run on release 1.1's netlists and
sign-off parasitics (run R6), with the scripts of commit 673e9e8 and 3590335.

Delay simulation
----------------

``make delay-sim`` wrote SDF at the slow and the fast corner in one timing session each,
from the top's and the partition's sign-off SPEF (every net had parasitics at both
corners), and ran the delay testbench on the top's final netlist with the partition's
netlist in all four places and the kit's memory models. The sequence takes 28,308 core
cycles (246 us): reset, port configuration, a full coefficient load with the source
running, frames on all four ports, a BIST run (no flag set), 8 shift cycles at 25 MHz, a
reset, a second coefficient load and more frames, with 13, 9, 13 and 8 frames carrying
samples on ports 0 to 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - SDF cells matched
     - 105,766 of 105,766
     - 105,766 of 105,766
   * - path delays applied
     - 436,232 of 436,232
     - 436,232 of 436,232
   * - wire delays applied
     - 290,716 of 290,716
     - 290,716 of 290,716
   * - timing checks applied
     - 363,964
     - 363,968
   * - cycles equal to the zero-delay run
     - 28,295 of 28,295
     - 28,295 of 28,295
   * - run time, delayed run
     - 63 s
     - 49 s

The first 13 cycles, before the first reset has reached every register, are not compared:
at slow ``s_axi_bvalid`` clears 8.5 ns later than without delays. The memories' Liberty has
no arc from ``A_BIST_CLK`` to ``A_DOUT``, so the SDF gives BIST reads the delays of the
``A_CLK`` arc. Stream clocks start at fixed phases and rates whose instants fall 3.47 to
6.90 ns after a core edge, because at slow the toggle reaches the synchronizer's first stage
1.5 ns after its stream edge and the core clock 2.3 ns after its own, and an instant close
to the edge is taken a cycle apart with and without delays.

Timing-check reports, each traced to its pin by the probe run:

.. list-table::
   :header-rows: 1

   * - Where
     - Slow
     - Fast
     - Cause
   * - ``D`` of 11 registers in ``u_port0`` and the slices of ports 2 and 3, 23.5 to 32.3 ns
     - 11
     - 0
     - at power-up the data pins go from X to 0 while the reset is already asserted. No effect
   * - ``SCD`` of scan flops with ``SCE`` low
     - 3,791 on 87 registers
     - 1,371 on 85 registers
     - chain links from stream to core registers. The kit's model checks ``SCD`` whatever
       ``SCE`` selects, so notifiers are left off. No effect in functional mode
   * - synchronizer first stage
     - 0
     - 0
     - none in the passing runs. With port 1's stream clock 1.5 ns earlier
       (``delay-sim-bad-crossing``) ``u_port1.u_ncts.u_toggle_sync.stage1`` reports 4 setup
       violations, 7,252 cycles differ and the comparison fails

There is no other violation. The simulator also reports 20 negative limit pairs at slow that
it cannot meet together, which we did not trace. ``make delay-sim-bad`` flips one sample
bit of port 2 in the slow trace and the comparison fails on that cycle alone.

One finding changed the specification, not the design. The first version of the testbench
left test mode with the reset pins high. The shift had loaded the partitions' core reset
synchronizers with 1 and 0, which released each partition for one cycle once ``test_mode``
fell, and 3 cycles differed at slow (21,487, 21,488 and 21,492). The zero-delay run orders
that release against the clock edge by events only. The Liffey-ASRC specification (Scan)
and the integration notes now say that every reset pin is held low for 2 core cycles with
``scan_en`` low before ``test_mode`` falls, and the testbench does so.

Not checked: CTS and the update flag (fewer than 256 instants), the OCV derate (SDF holds
one value for min and max), the typical corner, stream rates other than the three
phase-aligned ones, and input and output timing against their budgets.

Register file proof with the glitch rule
----------------------------------------

``make regs-equivalence-glitch`` ran both jobs with ``control_rule: on``. Both end
undecided:

.. code-block:: text

   current: INCONCLUSIVE (exit 2): control-hazard _1005_[0]:data may pulse where the golden's cannot, as _1000_[0]:q on another clock changes
   release: INCONCLUSIVE (exit 2): control-hazard _1004_[0]:data may pulse where the golden's cannot, as _999_[0]:q on another clock changes

The registers named are ``response_error`` on ``core_clk`` and ``command_toggle`` on
``axi_clk``. Without a clock group the first report was the other direction,
``s_axi_rvalid`` fed from ``response_toggle``. The AXI clock is the core clock divided by
two, in phase, and every transfer between the two is timed with no synchronizer and no
exception (Liffey-ASRC specification, Clocks), so a pulse on these data pins settles before
the capturing edge and sign-off's timing covers it. The cause lies in the proof's setup, not
in the design: the rule takes the handshake between the two domains for a crossing of
unrelated clocks. With ``clock_groups`` naming the pair, the core-to-AXI report goes away
and the AXI-to-core one stays, and a list of both orders was not taken. We found no setting
that lets the rule accept both directions. In the bad case (a changed reset value) the
release job still finds the difference (``Found difference for PO: cfg_latency[0]``), so
the rule does not hide it. The proof with the rule off passes and stays in CI.
