M1: survivors of the top's mutation check
==========================================

The top's mutation check passed its bars with four survivors, one in the whole draw and three
in the control draw. We took each in turn with the mutant's own repeat command and a bench
built against the mutated design. One now fails the testbench. Two cannot change any output
at the ports, and one changes only a figure that the specification bounds but does not fix.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
     - Outcome
   * - 17
     - whole
     - ``A_BIST_WEN`` of ``u_port0.u_stamp`` stuck at 1
     - equivalent at the ports with the kit's memory model
   * - 90
     - control
     - ``DRAIN`` case match stuck at 1 in the logic of ``u_mbist.timer``
     - survives, shortens the BIST run only
   * - 98
     - control
     - ``frame_n != out_n`` stuck at 0 in ``u_port1.pair_changed``
     - caught by the ``rates`` run
   * - 107
     - control
     - ``taken`` inverted where ``u_port3.accepted_any`` is set
     - equivalent at the ports

Mutant 98, N ignored in the update rule
---------------------------------------

With the mutant, port 1 compares only the CTS of a new frame with that of the last accepted
frame when it decides ``port1_update``. A change of N normally changes CTS as well, so every
frame that the testbench checked still carried the right update. The two differ only when
CTS cannot move, which happens once ``d N`` reaches 2^32 and CTS saturates at 1,048,575.

Near its end the ``rates`` run now moves port 1 from N = 6,864 to 50,000, then to 60,000,
and back to 6,864. With d = 99,000 both large values saturate CTS, so the frames after the
second change differ from the last accepted frame in N alone. The Liffey-ASRC specification
(N/CTS generator, CTS) requires ``port1_update`` high on them, and the existing update check
fails on the mutant:

.. code-block:: text

   MISMATCH 6346534000: port 1: frame 295 after the fill clear has update 0, expected 1 (fill 256)

A second check fails the run if no frame owed its update to N alone, so that the case cannot
drop out unnoticed. We saw it fail with N = 20,000 and 30,000, which do not saturate CTS.
Each change waits until port 1's last frame has left the output register, because the
testbench judges a frame's N by the time of the change.

The first version of the test made the changes right after port 1's first CTS. It caught mutant 98 but
let mutant 30 (``u_port1.u_ncts.product_low[7]`` stuck at 0) survive, because that mutant
only shows in the remainder, and a saturated CTS hides it. With the changes moved to the end,
port 1 keeps N = 6,864 for some 35 frames after its first CTS, and mutant 30 fails again on
frame 259:

.. code-block:: text

   MISMATCH 5596530000: port 1: frame 259 after the fill clear carries CTS 165902, expected 165903 (fill 256)

The ``rates`` run grew by seven frames of port 1 (0.15 ms of simulated time), and the
eleven runs took 27.7 s together.

Mutant 17, BIST write enable of port 0's time-stamp memory
-----------------------------------------------------------

In the kit's memory model (module ``SRAM_1P_behavioral_bm_bist``), a clock edge with
``A_BIST_EN`` high writes when ``A_BIST_MEN`` and ``A_BIST_WEN`` are high, and a write with
``A_BIST_REN`` high also returns the written word on ``A_DOUT``. Every cycle of the march is
either a read or a write, and ``A_BIST_MEN`` is low outside it. The controller drives the
background bit of each read at the value that the read expects (0 for ``r0``, 1 for ``r1``),
and the collar delays it in step with the read strobe. With the mutant, every read of the
macro therefore writes the value that the word already holds and returns that same value.
Contents and ``A_DOUT`` equal the unmutated design's in every cycle, and the functional port
is not touched while ``A_BIST_EN`` is low.

No test at the ports can see this mutant. What it removes is the detection of a defect in
that macro, because a read would return the data in rather than the cell. Showing it needs a
memory model with a fault, and sign-off simulates the kit's model, which has none. After a
run the time-stamp memory is read only at addresses written since the fill count was
cleared, so its contents after BIST cannot reach a port either.

Mutant 90, BIST drain timer
---------------------------

With the ``DRAIN`` match stuck at 1, the timer takes the drain branch in every state. It
counts down and reloads 3 at zero, so it runs freely through 3, 2, 1 and 0. The enable and
disable phases are unchanged, because both load 3 as well. The settling wait after an
accepted start and the drain after the last march operation shrink from 16 cycles to 1 to 4,
depending on the timer's phase.

.. list-table::
   :header-rows: 1

   * - Start
     - Unmutated (cycles to ``bist_done``)
     - Mutant 90 (cycles to ``bist_done``)
   * - AXI
     - 5,164
     - 5,137
   * - pin
     - 5,161
     - 5,143

The run is shorter but still within the bound of 5,400 cycles in the Liffey-ASRC
specification (Memory BIST) and above the 5,120 operations of the march. Flags, contents and
every other output are the same. The specification bounds the run length without fixing it,
so we added no check on an exact count. The drain exists so that the flags are taken after
the last compare has come back. Only a defect that the last few reads alone find would show
the difference, and the kit's model cannot produce one. The mutant stays a survivor. It
would be caught if the specification gave the run length exactly.

Mutant 107, accepted flag of port 3
-----------------------------------

The mutant sets ``accepted_any`` on every cycle without a take after a fill clear, where the
RTL sets it on the first take. The flag only enters ``update_next`` as
``accepted_any || taken``, and ``update_next`` reaches the port only when the output register
loads. A difference at the ports would need a load between a fill clear and the first take
after it, with ``frame_full`` high and no take in the same cycle. We show that no such load
exists:

* A load without a take needs ``out_valid`` low.
* ``frame_full`` is cleared with the fill count and is set again only for an instant that
  finds 256 stamps stored since the clear, so at least 256 used instants lie between the
  clear and that frame.
* Instants are at least 8 stream cycles (about 12 core cycles) apart, and a filter pass takes
  under 300 cycles. One of the first instants after the clear therefore starts a pass that
  ends long before, and its frame is delivered, because accepting its instant clears the
  discard flag and a stream reset that would set it again is itself a fill clear.
* That frame either enters the empty output register or finds a frame waiting there, so
  ``out_valid`` is high from then until a take.

``out_valid`` can be low at the later load only after a take since the clear, and the RTL's
``accepted_any`` is then 1 as well. In the cycle after a clear the mutant can hold 0 where the
RTL has 1, but ``frame_full`` is low there. The sign-off check's proof left this mutant
undecided, and we did not prove the argument with a tool either.

Mutation check before and after
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Whole draw
     - Control draw
   * - before (last whole sign-off)
     - 29 of 30 caught, 1 set aside
     - 17 of 20 caught, 1 proved equivalent
   * - after (``signoff run signoff/asrc_top.toml --only bench,mutants``)
     - 29 of 30 caught, 1 set aside
     - 18 of 20 caught, 1 proved equivalent

The testbench still passes in the four-state simulator (the ``workload`` and ``reset_core``
runs of the make target, and ``rates`` run by hand). Not checked: the arguments for mutants
17 and 107 are written out, not proved by a tool, and mutant 90 stays a survivor.
