M2: a test or a proof for every survivor of release 1.1
========================================================

Release 1.1 (run R6) passed the mutation bars of both levels with eight survivors: at the top
18, 90 and 108, and in the partition 12, 17, 91, 104 and 108. We repeated each with the
mutation check's own repeat command, or with the check's mutant design and
``+signoff_mutant=N``, found what it changes, and answered it with a test written from the
specification or with a proof under ``formal/``. The RTL, constraints and layouts are
release 1.1's. The figures after the change come from commit 04b7046, on which the bench is
final: ``signoff run CONFIG --only lock,design,bench,mutants,coverage`` for each level, and
``make toggle-coverage``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
     - Outcome
   * - top 90
     - BIST drain timer's ``DRAIN`` match stuck at 1
     - the specification gives the run length exactly, and the bench checks it (``bist``,
       ``axi_errors``)
     - caught by ``axi_errors``
   * - top 18
     - BIST write enable of ``u_port0.u_stamp`` stuck at 1
     - BIST with a stuck cell in each memory kind (``make test-bist-fault-design``)
     - the ``u_port0.u_stamp`` case fails
   * - top 108
     - ``taken`` inverted where ``accepted_any`` is set
     - ``proof-update-strobe``, with ``proof-mixer-done`` and ``proof-pass-length``
     - proved equivalent
   * - partition 108
     - ``out_valid`` without its reset
     - a core reset while a frame waits with ``out_ready`` low (``reset_core``)
     - caught by ``reset_core``
   * - partition 91
     - ``!stream_running`` stuck at 0 in the settling term
     - a stream reset that the core domain sees for one cycle while the toggle is high
       (``reset_stream``)
     - caught by ``reset_stream``
   * - partition 12
     - test enable of the first history capture gate inverted
     - ``proof-capture-register``
     - proved equivalent
   * - partition 17
     - ``!interp_coef_read`` stuck at 1 in the even coefficient write enable
     - ``proof-coef-write`` and ``proof-coef-regs``
     - proved equivalent
   * - partition 104
     - bit 2 of the time-stamp address inverted in its increment
     - ``proof-stamp-ring``
     - proved equivalent

Sign-off's mutation check simulates the kit's memory model and counts only the testbench,
so its report still lists top 18 and each mutant answered by a proof as a survivor.

BIST run length (top 90)
------------------------

With the mutant the timer runs freely through 3 to 0 and the settling and drain waits
shrink from 16 cycles to 1 to 4. The Liffey-ASRC specification (Memory BIST) bounded the
run at 5,400 cycles only. A test program waits a fixed number of cycles for ``bist_done``,
so the specification now gives the length exactly: 5,161 core cycles from the edge that
accepts the start to the first edge with ``bist_done`` high, and 5,164 from the handshake of
an AXI start. The bench checks both, with the pin start on the edge of an upstream frame:

.. code-block:: text

   MISMATCH 454954000: bist_done rose 5137 cycles after the BIST_CTRL write, expected 5164

A defect that BIST must flag (top 18)
-------------------------------------

With the write enable stuck at 1, every BIST read of the time-stamp memory also writes, and
the kit's model returns the written word, which is the expected one. A stuck cell is then
never seen. Our own memory model with one stuck cell, faulty only in the instance that
``+stuck_macro`` names, now stands for each memory kind, and the fault test runs
``u_port0.u_stamp``, ``u_port1.u_coef_odd`` and ``u_port3.u_hist1``, each expecting exactly
its ``BIST_FAIL`` bit. On the mutation check's design with mutant 18 on, only the
``u_port0.u_stamp`` case fails:

.. code-block:: text

   MISMATCH 49385000: read of 0x0028: 0x00000000, expected 0x00000010 under mask 0x000fffff
   MISMATCH 49472000: bist_fail is 0, expected 1
   failed: u_port0.u_stamp

With the mutant off, or with mutants 1 and 17 on, all three cases pass and the kit's model
fails the first expectation, as it should.

Port 3's accepted flag (top 108)
--------------------------------

Run record M1 argued that no output can change. The proof puts the partition beside a copy
with the mutant, from the same inputs, and PDR proves all 15 outputs equal in every cycle in
functional and BIST mode. It cuts the mixer's done, the window decision, the memories' data
and the stream domain to free values shared by both copies. Two lemmas on the whole
partition justify the cut: the mixer's done comes only while a pass is in flight
(``proof-mixer-done``), and a pass ends exactly 285 cycles after its accepted instant (21
with an invalid window), so that with instants at least 11 core cycles apart it sees at most
28 instants (``proof-pass-length``). The spacing comes from the Liffey-ASRC specification
(Clocks): the stream toggle is held at least 8 stream cycles of at least 13.333 ns. The
limit is needed: a stream reset during a pass that spans 256 instants discards its frame,
and the mutant then changes the next frame's update flag. Bad cases:

.. code-block:: text

   proof-update-strobe-bad (accepted_any never set): COUNTEREXAMPLE on out_update_equal at step 557
   proof-mixer-done-bad (in_flight never set): COUNTEREXAMPLE on done_in_flight at step 53
   proof-pass-length-bad (in_flight held unless discarded): COUNTEREXAMPLE on pass_length at step 583

Output valid without its reset (partition 108)
----------------------------------------------

The specification (Resets) has every ``portN_valid`` low during a core reset. The
``reset_core`` run now holds a frame in port 0 with ``port0_ready`` low through the reset.
The mutant keeps it, whatever value the register starts from:

.. code-block:: text

   MISMATCH 411758000: port 0: valid is 1 during the core reset

Settling after a stream reset (partition 91)
--------------------------------------------

The specification (Resets) allows no false sample instant from a reset of one side. The
toggle and the stream reset cross in separate synchronizers, so a stream reset that clears a
toggle at 1 can reach the core domain a cycle apart from it. ``reset_stream`` now gives port
2 a stream-reset pulse that the core domain sees for exactly one cycle while the toggle is
high. The bench's stream model also resets on the pulse. The mutant takes the toggle's fall
for an instant:

.. code-block:: text

   MISMATCH 413268000: port 2: frame at edge 47611 has no sample instant
   MISMATCH 414223000: port 2: frame made before the first sample instant after the stream reset

History capture gate (partition 12)
-----------------------------------

The mutant's inversion sits on the first capture gate (``g_capture_gate[0]``), so
``hist0_capture`` loads ``u_hist0``'s output in every functional cycle instead of in the cycle
after each read. The macro's output changes only at a read edge, and the capture enable is
the registered copy of that condition, so no input sequence that the specification allows
shows it. ``proof-capture-register`` proves 14 lemmas on the partition and then every output
of the mutated copy equal to the design's after the first core reset, with ``u_hist0``
modelled as the kit's model behaves. Its assumptions come from the specification: test pins
low (Modes), BIST enable low in a core reset, compares only in march reads after the
hand-over, and no port enable during a run (Memory BIST). Without any one of them a lemma
fails. The bad case inverts the gate's enable instead:

.. code-block:: text

   failed assertion capture_register._witness_.assert_2910 at capture_register.sv:233.7-233.80 step 15

Even coefficient write enable (partition 17)
--------------------------------------------

A load reaches a partition only while it is disabled and reports idle, and filter reads
happen only during a pass, so a load never meets a read. ``proof-coef-write`` proves on the
mutated partition that ``coef_load`` and ``interp_coef_read`` are never high together, and
the write enable therefore equals the design's, if loads come three cycles after an idle
status (interface specification, Coefficient load and readback). ``proof-coef-regs``
proves that the register file, with its slices, gives them so. Bad cases, ``sts_idle``
ignoring a pass in flight and the load check without the idle bits:

.. code-block:: text

   failed assertion coef_write._witness_.check_1389 at coef_write.sv:83.7-83.69 step 41
   failed assertion coef_regs._witness_.check_977 at coef_regs.sv:66.9-66.39 step 7

Time-stamp ring order (partition 104)
-------------------------------------

With the mutant the ring address steps from ``a`` to ``(a ^ 4) + 1``. From 0 that still
visits every address once in 256 writes: the mutant's address is always the design's with
bit 2 flipped on odd addresses, so each read of a full ring still returns the stamp written
256 writes before, and only the order of the words in ``u_stamp`` changes.
``proof-stamp-ring`` puts the N/CTS generator beside the mutated copy, each with the BIST
collar and a model of ``u_stamp`` that behaves as the kit's model, and proves by induction
that the generator's outputs and the BIST fail flags are equal. Each memory keeps one word
at a free address, which stands for every address. Its assumptions come from the Liffey-ASRC
specification (Memory BIST): a port is disabled while a BIST run clears it, and a compare
follows a BIST read of a word that the run has written, two cycles later. The stream domain
is one free value a cycle, shared by both copies, so any clock, rate or reset is covered.
The bad case inverts bit 0 instead, which visits only the even addresses, and bounded model
checking finds CTS different after 256 writes, in about six minutes. Only ``u_ncts`` and the
collar read ``u_stamp``. The harness writes the partition's glue between them and the
memory by hand, so a change of that glue in the RTL needs the harness changed too.

Check before and after
----------------------

Before is run R6 (and release 1.1's bench on this machine for the toggles and times),
after is commit 04b7046.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, before
     - Top, after
     - Partition, before
     - Partition, after
   * - whole draw
     - 29 of 30, 1 set aside
     - 29 of 30, 1 set aside
     - 28 of 30, 2 equivalent, 2 set aside
     - 28 of 30, 2 equivalent, 2 set aside
   * - control draw
     - 18 of 20, 1 equivalent
     - 19 of 20, 1 equivalent
     - 17 of 20, 1 set aside
     - 19 of 20, 1 set aside
   * - survivors
     - 18, 90, 108
     - 18, 108
     - 12, 17, 91, 104, 108
     - 12, 17, 104
   * - lines
     - 99.119% (1,012 of 1,021)
     - 99.119% (1,012 of 1,021)
     - 100% (626 of 626)
     - 100% (626 of 626)
   * - branches
     - 98.349% (417 of 424)
     - 98.349% (417 of 424)
     - 99.606% (253 of 254)
     - 99.606% (253 of 254)
   * - toggles (bits that rose and fell)
     - 85.9% (49,689 of 57,822)
     - 86.1% (49,772 of 57,822)
     - 87.6% (10,156 of 11,588)
     - 87.6% (10,156 of 11,588)
   * - all runs of the bench (``rtl_simulation_s``)
     - 18.1 s
     - 10.4 s
     - 18.2 s
     - 9.8 s

Every mutant caught in R6 is caught again, with the same draw. The bench times were taken
on a quiet machine with ``--only design,bench``. R6's own figures were 34.6 s and 35.5 s on
a slower machine, and 43 s and 48 s in a loaded clean-checkout run, over the 40 s that
sign-off asks. The ``rates`` run took 6.1 of the 18.1 s. It now runs its ports at four
times the rate and four times N, which leaves every CTS value and check unchanged, and the
bench checks new frames in a process of its own rather than in the per-cycle monitor. A
first cut of ``rates`` to 1.7 ms lost the toggles of the time base's bits 17 and 18 and of
every arrival stamp, so it now runs on with the ports off until the time base has passed
540,000. The figures of the bench (289 cycles, 0 missed frames, BIST 5,164 cycles,
113,281 cycles) are unchanged.

Other seeds
-----------

With the tests final, each level's mutation check ran once more with ``--seed 2`` and
``--seed 3`` (``signoff run CONFIG --only design,bench,mutants --seed N``). No test was
changed for them.

.. list-table::
   :header-rows: 1

   * - Run
     - Whole draw (at least 26 of 30)
     - Control draw (at least 14 of 20)
   * - top, seed 2
     - 23 of 30, 3 equivalent: fails the bar
     - 14 of 20, 3 equivalent, 1 set aside
   * - top, seed 3
     - 22 of 30, 3 equivalent, 2 set aside: fails the bar
     - 15 of 20
   * - partition, seed 2
     - 22 of 30, 1 equivalent: fails the bar
     - 19 of 20, 1 equivalent
   * - partition, seed 3
     - 29 of 30, 3 equivalent, 1 set aside
     - 17 of 20, 3 equivalent

Survivors, in the numbering of each draw:

* top, seed 2: 0 (``in_range`` updated at ratio step 1 only), 2 (stream stamp bit 28 stuck
  at 0), 9 (port 1's ``out_n`` without reset), 10 (a capture gate's test enable inverted),
  11 (port 2's stream clock mux input inverted), 13 (time base bit 29 stuck at 0), 32 (port
  3's mixer source mask bit), 92 (``mbist_hi[1]`` stuck at 1), 101 (BIST flags taken at
  every drain cycle), 103 (port 2's ``coef_fetch`` without reset), 111 (a slice's bus write
  stuck at 1 in its channel register), 112 and 113 (the BIST read operation's terms)
* top, seed 3: 0 (a slice's ``n_value`` bit 1 stuck at 0), 2 (ratio step bit 3 in the
  underrun test), 4 (``sts_overrun``'s ``out_valid`` term inverted), 5 (the ``BIST_FAIL``
  address constant), 14 (a reset synchronizer's test mode select inverted), 15 (time base
  bit 23 stuck at 0 in the increment), 18 (a capture gate's test enable stuck at 1), 22
  (``pass_count`` bit 5 in ``too_few``), 90 (``too_few`` stuck at 0), 91 (the remainder's
  update at step 9 inverted), 96 (``capture_valid`` without reset), 99 (``bist_en`` without
  reset), 105 (ratio step 11 never matched)
* partition, seed 2: 0 (``frame_n`` bit 5 after a fill clear), 7 (a MAC lane's sum bit 30),
  8 (BIST write enable of ``u_coef_even`` stuck at 1), 9 (fail flag 4 stuck at 0), 13
  (``u_hist1`` address bit 1 inverted), 14 (the stream clock mux input inverted), 16
  (``out_valid`` stuck at 1 in ``taken``), 23 (history ``fill_pointer`` bit 1 in slot 1's
  load), 104 (``fetch_delay[1]`` in the readback select)
* partition, seed 3: 15 (``stamp_read`` without reset), 90 (``active_pipe[4]`` stuck at 1
  in a lane), 97 (``!guard`` stuck at 1 in the odd coefficient memory's enable), 102
  (``accepted_any`` set to 1 at a take)

The default draws pass with margin, but three of these four other draws miss the whole
draw's bar, so the bench is weaker than the default draws say. Many survivors sit in BIST
and scan logic, which the kit's fault-free memory model and the bench's functional runs do
not expose, in long counters, and in outputs that the bench does not judge while their
valid is low. They stay open.

Not checked
-----------

* The BIST fault cases run on the RTL, on the final netlists and on one mutant design, not
  in the mutation check, whose bench cannot change the kit's model.
* The proofs cut the datapath of the partition to free values where their lemmas allow it,
  and read the RTL, not the netlists. Each proof's bad case was seen to fail.
* The toggle count counts every instance on its own, where sign-off's coverage counts a
  module's instances as one, so the two are different measures.
