M3: memory faults and test mode in the sign-off testbench
=========================================================

Release 1.2's second-seed draws (run record M2) left survivors that no run of the sign-off
testbench could show. A partition BIST fail flag stuck at 0 (partition, seed 2, mutant 9)
is the plainest of them: sign-off simulated the kit's memory model, which has no fault, and
our runs with a faulty memory (``make test-bist-fault``) stand outside that testbench. Others
sat in test mode, which no run entered. We added one run, ``tester``, to the testbench of
both levels. Sign-off allows twelve runs, and the bench had eleven, so the test-mode
sequence and the BIST runs with faults share it. The RTL, constraints and layouts are
release 1.2's.

Memory faults
-------------

The first version bound a fault module into the kit's behavioural core from the testbench
and flipped bits in its array ``memory``. It worked in the simulator and in Verilator, on
the RTL and on the mutation check's flattened designs, but sign-off's design check refuses a
testbench that reaches into the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/asrc_tb.sv:133 bind SRAM_1P_behavioral_bm_bist

Sign-off now simulates each macro with the model that its configuration names, at both
levels: the kit's behavioural core inside a module of our own with the macro's pins
(``tb/memories/``), with a fault module beside the core. The testbench chooses the words in
a package of its own (``asrc_fault_pkg``), which is the way sign-off gives a macro model its
inputs, and the fault module flips one bit of the word in the core's array on the falling
edge after the chosen BIST write of that word. The macro's ``BIST_FAIL`` bit comes from the
instance path. With no word chosen the model behaves as the kit's. The other runs of both
levels print exactly what they printed before the change.

Ten BIST runs, over AXI and from the pin in turn, each corrupt one word in every macro of a
set. The sets of runs 2k and 2k + 1 are the macros whose bit number has bit k set and
clear (0xAAAAA and 0x55555 up to 0xF0000 and 0x0FFFF), so every bit is seen set and clear
and no two bits are set in the same runs. Run 0 corrupts the last word after its last
write, which only the final read of the march finds. Each run checks the exact
``BIST_FAIL``, the fail bit and ``bist_fail`` at the end, that all three still read clear
4,400 cycles into the run, the exact run length, and that each chosen word was corrupted
once.

Test mode
---------

In test mode (``scan_en`` low) the ``axi_clk`` and stream clock pins are held low, so the
AXI and stream domains run only if their clock muxes choose the core clock. Resets change
3 ns after a core edge, as a tester drives them. The run checks the reset pins passed around
the synchronizers at the ports: ``up_ready`` high after the first edge that samples
``core_rst_n`` high, a waiting read response, ``arready`` and ``awready`` low after the
first edge that samples ``axi_rst_n`` low, and every waiting frame and ``up_ready`` gone
after the first edge that samples ``core_rst_n`` low. Frames of all four ports match the
reference model. A port's stream domain leaves reset two stream edges earlier than after a
release in functional mode, because the reset synchronizer is passed, and its toggle
synchronizer is unchanged:

.. code-block:: text

   port 2 in test mode: time stamp offset 0 cycles at accumulator start 2 (100%)
   port 2 in functional mode: time stamp offset 0 cycles at accumulator start 4 (100%)

Test mode ends as the Liffey-ASRC specification (Scan) gives it, and no domain may leave
reset before the release. The ports then run in functional mode, which is the reference for
the accumulator start, and the BIST runs follow.

Seen to fail
------------

Each new check failed once on a bad input in a scratch copy of the tree:

.. list-table::
   :header-rows: 1

   * - Bad input
     - First lines of the run
   * - test-mode bypass of ``asrc_reset_sync`` removed
     - ``test mode: up_ready not high after the first core edge that samples core_rst_n
       high``, the AXI and core reset checks, and ``port 0: accumulator start 4 and offset
       0 in test mode, expected 2 and 0`` on every port (17 errors)
   * - AXI reset synchronizer's pin held high in test mode
     - ``test mode: AXI outputs not in reset after the first core edge that samples axi_rst_n
       low`` and ``read of 0x0104: 0x00001388, expected 0x00001800``
   * - ``asrc_clock_mux`` held on the functional clock
     - ``AXI read of 0x0000 not accepted``, then the watchdog
   * - reset synchronizer stages forced high in test mode
     - ``a domain left reset when test mode ended``
   * - one macro corrupted that the run does not expect (bit 13 in run 2)
     - ``BIST_FAIL bit 13: its memory was corrupted 1 times in the run, expected 0`` and
       ``read of 0x0028: 0x000ceccc, expected 0x000ccccc``

The mid-run check failed on the mutation check's design of top seed 2 with mutant 101,
which takes the flags in every drain cycle:

.. code-block:: text

   MISMATCH 940604000: read of 0x0028: 0x00022088, expected 0x00000000 under mask 0x000fffff

Survivors of release 1.2's other seeds
--------------------------------------

We ran the ``tester`` run on the mutation check's own designs of M2's draws, with each
survivor in BIST, scan and test-mode logic turned on:

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - First failure
   * - top seed 2, 11
     - ``core_clk`` inverted at the test input of port 2's stream clock mux
     - ``port 2: accumulator start 1 and offset 0 in test mode, expected 2 and 0``
   * - top seed 2, 92
     - ``mbist_hi[1]`` stuck at 1
     - ``BIST_FAIL bit 11: its memory was corrupted 0 times in the run, expected 1``
   * - top seed 2, 101
     - BIST flags taken in every drain cycle
     - ``read of 0x0028: 0x00022088, expected 0x00000000``
   * - top seed 2, 112 and 113
     - the BIST read operation's terms
     - corruption counts and ``BIST_FAIL``
   * - top seed 3, 5
     - the ``BIST_FAIL`` address constant
     - ``read of 0x0028: 0x00000000, expected 0x000aaaaa``
   * - top seed 3, 14
     - test-mode select of the AXI reset synchronizer inverted
     - ``test mode: AXI outputs not in reset after the first core edge that samples
       axi_rst_n low``
   * - partition seed 2, 8
     - BIST write enable of ``u_coef_even`` stuck at 1
     - ``read of 0x0028: 0x0008aa2a, expected 0x000aaaaa``
   * - partition seed 2, 9
     - fail flag 4 stuck at 0
     - ``read of 0x0028: 0x0002a8aa, expected 0x000aaaaa``
   * - partition seed 2, 14
     - ``core_clk`` inverted at the test input of the stream clock mux
     - ``port 0: accumulator start 1 and offset 0 in test mode, expected 2 and 0``

Top seed 2's 10 and seed 3's 18 (a capture gate's test enable inverted or stuck at 1) still
pass. The gate then opens in every functional cycle, which for the first gate
``proof-capture-register`` shows changes no output, and the RTL has no scan chain that a
closed gate would break in shift.
Top seed 3's 99 (``bist_en`` of a collar without reset) passes too, because the register
takes its value at the first clock.

Mutation check before and after
-------------------------------

Before is release 1.2 (run R7 for the default draws, run record M2 for seeds 2 and 3). We
repeated top seeds 2 and 3 and partition seed 2 on release 1.2's tree first, and got M2's
figures and survivors, which also gave the designs for the table above. After is this tree,
``signoff run CONFIG --only design,bench,mutants`` with and without ``--seed N``, one run at
a time. Every mutant that R7's default draws caught is caught again. The
partition's mutant 13 (the BIST read enable of ``u_coef_even`` stuck at 1), set aside in
R7, is now caught, so mutant 33, drawn in its place in R7, is no longer drawn. On R7's
design it fails every run of the new bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Whole draw, before (at least 26 of 30)
     - Whole draw, after
     - Control draw, before (at least 14 of 20)
     - Control draw, after
     - Survivors after
   * - top, default
     - 29 of 30, 1 set aside
     - 30 of 30, 1 set aside
     - 19 of 20, 1 equivalent
     - 19 of 20, 1 equivalent
     - 108
   * - partition, default
     - 28 of 30, 2 equivalent, 2 set aside
     - 28 of 30, 2 equivalent, 1 set aside
     - 19 of 20, 1 set aside
     - 19 of 20, 1 set aside
     - 12, 17, 104
   * - top, seed 2
     - 23 of 30, 3 equivalent
     - 25 of 30, 3 equivalent
     - 14 of 20, 3 equivalent, 1 set aside
     - 18 of 20, 3 equivalent, 1 set aside
     - 2, 9, 10, 13, 32, 103, 111
   * - top, seed 3
     - 22 of 30, 3 equivalent, 2 set aside
     - 24 of 30, 3 equivalent, 2 set aside
     - 15 of 20
     - 15 of 20
     - 0, 2, 4, 15, 18, 22, 90, 91, 96, 99, 105
   * - partition, seed 2
     - 22 of 30, 1 equivalent
     - 25 of 30, 1 equivalent
     - 19 of 20, 1 equivalent
     - 19 of 20, 1 equivalent
     - 0, 7, 13, 16, 23, 104
   * - partition, seed 3
     - 29 of 30, 3 equivalent, 1 set aside
     - 29 of 30, 3 equivalent, 1 set aside
     - 17 of 20, 3 equivalent
     - 17 of 20, 3 equivalent
     - 15, 90, 97, 102

Seeds 2 and 3 gain 11 mutants between them. Top seed 2 and partition seed 2 still miss the
whole draw's bar by one mutant and top seed 3 by two, so the bench stays weaker than the
default draws show.

Seeds 4 and 5 were drawn for the first time, with the bench as it is and no test added for
them:

.. list-table::
   :header-rows: 1

   * - Draw
     - Whole draw (at least 26 of 30)
     - Control draw (at least 14 of 20)
   * - top, seed 4
     - 20 of 30, 2 equivalent: fails the bar
     - 18 of 20, 1 equivalent
   * - top, seed 5
     - 27 of 30, 1 set aside
     - 18 of 20, 3 equivalent, 1 set aside
   * - partition, seed 4
     - 24 of 30: fails the bar
     - 17 of 20
   * - partition, seed 5
     - 29 of 30, 2 set aside
     - 16 of 20, 1 equivalent, 1 set aside

Survivors, in the numbering of each draw:

* top, seed 4: 2 (port 3's ``out_n[3]`` stuck at 0), 7 (``instant`` stuck at 1 in port 3's
  ``accept_work``), 8 (time base bit 24 inverted), 11 (a MAC lane's rounding bit 1), 16 (a
  history slot gate's clock inverted), 19 (BIST address bit 2 inverted at port 1's
  ``u_coef_even``), 24 (``!enable`` stuck at 1 in port 1's ``sts_idle``), 25 (the BIST
  pin's ``start_seen`` stuck at 0), 27 and 103 (``discard`` never set in ports 3 and 1), 30
  (port 2's ``fetch_delay`` without reset), 105 (``busy`` stuck at 0 in the BIST accept)
* top, seed 5: 9 (port 3's ``coef_load`` without reset), 27 (the BIST controller's
  ``second`` after the enable wait), 29 (the register file's ``core_live`` stuck at 1), 98
  (``mbist_hi`` without reset), 111 (a history read term in port 1's interpolator)
* partition, seed 4: 0 (the collar's ``men`` stuck at 1), 8 (``active_pipe[4]`` stuck at 1
  in a lane), 17 (the interpolator's ``result`` without reset), 22 (``sts_missed`` without
  reset), 25 (a history slot's arrival bit 13 stuck at 1), 29 (``coef_odd_capture`` without
  reset), 95 (stream count bit 31 stuck at 1), 96 (``instant`` stuck at 1 in the ratio
  divisor), 99 (``!cts_busy`` stuck at 1 in ``sts_idle``)
* partition, seed 5: 16 (a history slot's ``arrival`` without reset), 97 (the collar's
  ``changed`` stuck at 0, which shortens the guard around a change of ``A_BIST_EN``), 101
  (the core reset synchronizer's test-mode select stuck at 1, which passes the pin straight
  through in functional mode), 109 (``too_few`` stuck at 0), 110 (``instant`` stuck at 1 in
  the ratio divisor)

Two of the four new draws miss the whole draw's bar. Their survivors sit in BIST control
(the pin's edge detection, a start while busy, the BIST address order, the guard around a
change of ``A_BIST_EN``), in the functional-mode timing of a partition's core reset, in long
counters, in registers without reset whose value no output shows, and in idle and discard
terms that the functional runs do not reach. They stay open.

Coverage and bench time
-----------------------

Before is run record M2 (commit 04b7046, the same bench as release 1.2), after is this tree
with ``signoff run CONFIG --only coverage`` and ``make toggle-coverage``. The toggle script
now takes the memory models that the top's sign-off configuration names, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, before
     - Top, after
     - Partition, before
     - Partition, after
   * - lines
     - 99.119% (1,012 of 1,021)
     - 99.119% (1,012 of 1,021)
     - 100% (626 of 626)
     - 100% (626 of 626)
   * - branches
     - 98.349% (417 of 424)
     - 98.821% (419 of 424)
     - 99.606% (253 of 254)
     - 100% (254 of 254)
   * - toggles (bits that rose and fell)
     - 86.1% (49,772 of 57,822)
     - 87.1% (50,369 of 57,822)
     - 87.6% (10,156 of 11,588)
     - 88.4% (10,246 of 11,588)
   * - all runs of the bench (``rtl_simulation_s``)
     - 16.2 s (R7)
     - 17.2 to 22.2 s
     - 20.7 s (R7)
     - 16.6 to 22.6 s

The bench times after come from ``signoff run signoff/asrc_top.toml --only design,bench
--out build/so_bench_top`` and the same for the partition, three times each on a machine
shared with other jobs (load average 4 to 17 on 15 cores). The ``tester`` run takes about
1.8 s of it (1.35 ms of simulated time), and the four-state simulator runs it in 8 s
(``make sim-four-state``).

Not checked
-----------

* The macro models behind our pins were not run through sign-off's macro, gate simulation
  and power checks, which need the layouts. Their pins follow the kit's Verilog models.
* The run corrupts one word of each chosen macro at a time, one bit each. Coupling faults,
  a fault in the functional port, and a fault that only a BIST address order would show
  (top seed 4's mutant 19) are not modelled.
* Test mode was checked with ``scan_en`` low only. Shift needs the netlists' scan chains,
  and the capture gates' test enables stay unseen in the RTL.
* ``make test-bist-fault-netlist`` and ``make delay-sim`` still use the stuck-cell and the
  kit's own macro models, and were not rerun.
* The mutation runs ran before one check of the AXI reset in test mode was dropped. The
  testbench's AXI driver itself reports a read abandoned by the reset, so that check could
  not fail, and no verdict depends on it. The bench runs above are on the final tree.
