M4: own tests for the partition's three survivors of release 1.5
================================================================

Release 1.5's sign-off run of ``asrc_port`` (run R10) passed the mutation bars with three
survivors in the default draw of all modules, 27 of 30 caught. Sign-off lists them in
``mutants/mutants.csv`` of its run:

.. code-block:: text

   0,all,survived,,rtl/asrc_bist_port.sv:63: u_bist.data stuck at 0
   19,all,survived,,"rtl/asrc_port.sv:642: '!interp_coef_read' stuck at 1 in 'coef_load && !coef_odd && !interp_coef_read', in the logic of coef_even_wen"
   28,all,survived,,rtl/asrc_ncts.sv:73: u_ncts.stream_toggle is never reset

We read each mutant in sign-off's mutant design (``mutants/mutated.v``) to see exactly what it
changes, and answered it with a test in CI or with a proof. The RTL, the testbench and the
draws are unchanged. Every figure below comes from commit 1843632 on this machine, each
target run alone from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Answer
     - Outcome
   * - 0
     - the collar's background register reads 0 everywhere, so BIST writes and compares
       zeros alone
     - ``bist-stuck-cells``: BIST with one cell stuck at 0 and at 1 in each memory kind
     - caught by ``bist-stuck-cells-bad``, on the three cells stuck at 0
   * - 19
     - a coefficient load in a cycle of a filter read writes the even memory at the read's
       address, and the read returns the load's word
     - ``coef-load-guard``: loads forced onto the partition's ``coef_write`` pin ahead of
       every coefficient read
     - caught by ``coef-load-guard-bad``, on the macro pins
   * - 28
     - the toggle's reset pin is inactive, so the toggle keeps flipping on its gated clock
       in a stream reset
     - ``proof-stream-toggle``
     - proved equivalent at the N/CTS generator's outputs, for a stream clock slower than
       the core clock

Background stuck at 0 (mutant 0)
--------------------------------

In ``mutated.v`` the mutant gates the data register's output (``_1108_ = _0716_ &
~on[0]``), which drives ``A_BIST_DIN`` of all five macros and the compare delay, so the
march writes and expects 0 in every operation. With fault-free memories nothing differs.
The testbench's memory faults flip a written bit, which is found against either
background. Of ``test-bist-fault``'s stuck cells only the coefficient memory's is stuck at 0,
and that target runs in ``make signoff`` alone, outside CI and outside sign-off's mutation
check. The new target runs the ``bist`` run with each of the
three stuck cells at 0 and at 1, through a ``+stuck_value`` that the stuck-cell model now
takes. The bad case plants the mutant as a data register that loads 0:

.. code-block:: text

   FAIL u_port0.u_stamp stuck at 0: MISMATCH 49385000: read of 0x0028: 0x00000000, expected 0x00000010 under mask 0x000fffff
   PASS u_port0.u_stamp stuck at 1: BIST_FAIL bit 4 alone, 1 s
   FAIL u_port1.u_coef_odd stuck at 0: MISMATCH 49385000: read of 0x0028: 0x00000000, expected 0x00000100 under mask 0x000fffff
   PASS u_port1.u_coef_odd stuck at 1: BIST_FAIL bit 8 alone, 1 s
   FAIL u_port3.u_hist1 stuck at 0: MISMATCH 49385000: read of 0x0028: 0x00000000, expected 0x00010000 under mask 0x000fffff
   PASS u_port3.u_hist1 stuck at 1: BIST_FAIL bit 16 alone, 1 s

As a cross-check we ran the ``u_port1.u_coef_odd`` case on sign-off's own mutant design,
with the top's RTL around it. With ``+signoff_mutant=0`` the cell stuck at 0 failed on the
same ``BIST_FAIL`` read and the cell stuck at 1 passed; with no mutant on, both passed.

Write enable without the read term (mutant 19)
----------------------------------------------

Run M2 answered the same mutant (then partition 17) with ``proof-coef-write`` and
``proof-coef-regs``, which show that the register file never sends a load into a filter
pass. That holds at the top. Sign-off judges the partition at its own pins, though, and
there a load can meet a read, so the survivor stays until a test drives the pin. The new
testbench forces ``coef_write`` of every partition with its interpolator's ``stepping``
during traffic, so that each load reaches the partition's load register in a read cycle.
The bad case plants the mutant with the same sed expression as the proof:

.. code-block:: text

   MISMATCH 465209000: port 3: u_coef_even written in a cycle that reads it, at cycle 53595
   MISMATCH 467570000: port 3: frame 68 is ffffeaffffe5000020ffffee000005fffff4fffffffffff9 mask ff, expected ffffe9ffffe3000022ffffed000006fffff3fffffffffff9 mask ff
   MISMATCH 1001459000: port 3 coefficient word 0 reads 0x7fff8001 with response 0, expected 0x02000200
   read back, port 3: 2 of 1024 coefficient words changed
   BENCH FAIL (9 errors)

Port 3 starts its first pass ahead of the others, and the run ends its traffic at the first
error, so the other ports also fail the count of forced loads. Sign-off's mutant design
has no hierarchical names left (``u_interp.stepping`` is gone), so this testbench cannot run
on it. Its mutant ORs ``on[19]`` into the read term of the even write enable
(``_1128_ = _0265_ | on[19]``), which is what the sed copy does.

Toggle without reset (mutant 28)
--------------------------------

In ``mutated.v`` the toggle's flip-flop has its reset pin held high (``_1138_ = _0326_ |
on[28]``), and its gated clock is open throughout a stream reset. The copies then differ in
the toggle by a value that changes only in a stream reset, which the synchronized reset and
the settle count mask at the edge detector (Liffey-ASRC checks beyond sign-off, section
Mutant proofs). Sign-off's own proof found the two designs different
(``mutants/proofs/proof28.log``):

.. code-block:: text

   Output 0 of miter "proof_proof_miter" was asserted in frame 7.  Time =     0.01 sec
   Networks are not equivalent.

Our harness gives one too when both clocks are free and unrelated, on
``equal_instant`` at step 22: a stream reset pulse falls between two core edges, and three
stream edges follow within one core period. Neither can happen with a stream clock of at
most 75 MHz behind the partition's reset synchronizer, so the proof lets the stream
registers load at most once per core cycle. It first ran with the flow's usual check, and
PDR was undecided after 600 s with 611 latches left. Signal correspondence over four frames
then merged every register and left no logic:

.. code-block:: text

   model : i/o = 92/11  lat = 0  and = 0  lev = 0
   PROVED by signal correspondence, no register left for PDR

The bad case, the phase accumulator without reset, gives
``COUNTEREXAMPLE on equal_instant at step 12, after 0 s``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
     - Test and bad case
   * - 0
     - survivor, a cell stuck at 0 only in ``test-bist-fault``, which is not in CI
     - caught by the own test
     - ``bist-stuck-cells`` 6.2 s, ``bist-stuck-cells-bad`` 6.4 s
   * - 19
     - survivor, proved only against the register file's loads
     - caught by the own test
     - ``coef-load-guard`` 3.9 s, ``coef-load-guard-bad`` 3.4 s
   * - 28
     - survivor, sign-off's proof found the designs different
     - proved equivalent
     - ``proof-stream-toggle`` 4.6 s, ``proof-stream-toggle-bad`` 14.3 s

The six targets add 39 s to CI. Sign-off's mutation check counts only its own testbench,
so its report still lists all three as survivors.

Not checked
-----------

* We did not rerun sign-off's mutation check, since neither the RTL nor the testbench
  changed. The list above is release 1.5's.
* The coefficient guard testbench was not run on sign-off's mutant design, for the reason
  above.
* The proof takes the synchronizers as ideal, so a toggle and a reset that resolve one
  cycle apart are not covered, and it holds ``scan_en`` low.
* The control draw's survivors (99, 102 and 109) were not part of this work.
