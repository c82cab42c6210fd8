B3: coefficient writes that meet a core reset
=============================================

Release 1.6 answered a coefficient write at the core edge that issued it to the ports (edge
I, the third core edge after the AXI handshake W). The write then passes three registers that
the core reset clears (``write_issue`` in the register file, ``coef_write`` in the port's
slice and ``coef_load`` in the partition) and reaches the memories at I+3. A core reset that
asserts at I to I+2 therefore dropped a write that had already got OKAY, and the word kept its
old value through every later filter pass. The core reset keeps memory contents, and a
transfer accepted before it completes (Liffey-ASRC interface, section Conflicts), so an OKAY
must leave the word in every port that ``COEF_CTRL`` selects.

Each partition synchronizes ``core_rst_n`` itself, so its reset can assert and release one
core edge before or after the top's. The top cannot see which.

The test
--------

``make coef-write-reset`` (``tb/asrc_coef_reset_tb.sv``) writes a new word to coefficient 300
of all four ports and asserts the top's synchronized core reset 0 to 8 core edges after the
handshake, with the pin low for 10 or 4 core cycles. It forces a one-cycle-late copy of the pin
onto the first synchronizer stage of the top or of the four partitions, which puts the
partitions' resets one edge ahead of the top's, aligned, or one edge behind, and probes every
level's reset to check that. Behind each case waits a read, or a write of word 301 requested
as soon as the first is answered. After the reset, word 300 is read from every port over AXI
and peeked in the memory models. Every OKAY must leave the new word in all four ports, every
SLVERR the old one, the other 1,022 words unchanged, and no transfer may hang. That is 108
cases in about 3 s.

On release 1.6's register file (commit 8dc221a) 36 of the 108 cases fail, all with OKAY and
the old word in all four ports:

.. list-table::
   :header-rows: 1

   * - Partition reset
     - Offsets that lose the word
   * - one edge ahead of the top's
     - 3 to 6
   * - aligned
     - 3 to 5
   * - one edge behind
     - 3 and 4

First attempt: answer after the write
-------------------------------------

The register file first held the response until I+4 and gave SLVERR if its core reset had
asserted by then. I+4 is the earliest edge at which an OKAY guarantees the write, since a
partition's reset one edge ahead of the top's clears ``coef_load`` up to I+2. The sign-off
testbench then failed its ``coef`` run at both levels:

.. code-block:: text

   FAIL  bench        19 of 20 items passed, 52 s
           fail run/test=coef: BENCH FAIL (1 errors), after: MISMATCH 518617000: port 2: frame at edge 59748 has no sample instant

Four more core cycles a write moved the ``PORT_ENABLE`` write after the 1,024-word load, and a
sample instant of port 2 fell between that write's effect and its response. A probe in a copy
of the testbench printed::

   DBG port 2 enable_edge 59452 now 59457 popped instant 59457

The testbench drops every pending instant of a port when the response to the write that
enables it returns (core edge 59457), but the enable reaches the partition at the third core
edge after the handshake (59455). The instant at 59457 made a frame 289 cycles later, as the
specification requires, and the testbench had no instant left for it. Release 1.6's timing
passes only because no instant falls in those few edges. The testbench is locked, so this
stands as a weakness of the sign-off testbench in the README.

The attempt had a second fault. With the partitions' resets up to one edge apart from the
top's, no answering edge makes both directions exact: an answer at I+4 gives SLVERR when the
top's reset asserts at I+2 or I+3 while the partition's reset comes after the write, so the
word is written and the write is refused.

The mend: carry the write through the reset
--------------------------------------------

The register file answers at I as before and remembers the write. If its core reset is seen
at any of I+1 to I+4 (``write_wait`` with ``core_live``), the write is owed
(``write_owed``). Two core edges after the reset ends, when the slices have reloaded the
address and data from the AXI registers and every partition is out of reset, the write is
issued again, and no AXI transfer is accepted until that second write has had its four edges.
The AXI registers cannot change meanwhile: the next handshake after an OKAY comes at the
earliest seven core edges after I, and the core reset clears ready at once. Both registers are
cleared by the AXI reset alone, so an AXI reset drops the owed write (section AXI resets).

Outcome on commit 09b139a (``make coef-write-reset``): 108 cases, 72 OKAY, 36 SLVERR, no
mismatch. Offsets 0 to 2 give SLVERR and leave the old word; offsets 3 to 8 give OKAY and the
new word in all four ports. Where the reset may have cut the write (offsets 3 to 6), the
memories are written again at the eighth core edge that samples the pin high (W+19 to W+22
with the pin low for 10 cycles, W+13 to W+16 for 4). The sign-off testbench's runs are as in
release 1.6, since nothing changes without a core reset.

``make coef-write-reset-bad`` fails the test on three copies of the register file. The
figures are those of commit 2b0124a, with the AXI reset cases below:

.. list-table::
   :header-rows: 1

   * - Copy
     - Core reset cases that fail (of 108)
     - AXI reset cases that fail (of 168)
   * - second write never issued (``write_again`` never set)
     - 36: offsets 3 to 6, OKAY and the old word
     - 54
   * - cut window one edge short (``write_wait`` [2:0])
     - 4: offset 6 with the partitions one edge ahead, OKAY and the old word
     - 24
   * - second write's strobe cleared by the core reset alone
     - 0
     - 12: zeros in word 0 of all four ports

AXI resets
----------

A review of the mend, working cases edge by edge in simulation, found that the second write's
issue edge can be an AXI edge, where the first write's never is (design review K2 to K4). An
AXI reset just after it cleared the AXI registers, the slices reloaded the cleared address and
data, and the second write put zeros into word 0 of every selected port. Since commit 1cc59d6
the second write has a strobe register of its own (``write_again``), which either reset
clears. An AXI reset before the second write drops it, since it clears the write's address
and data, so a selected port may keep the old word (K3), which the interface now says.

The testbench gained 168 cases: the AXI reset at each AXI edge from the core reset's release
to after the second write, with the second write issued on and between AXI edges, both reset
pins together, and the AXI reset alone from W to W+10. Every word of every port is compared
with the memory models after each case, and only word 300 may change. On commit 2b0124a all
276 cases pass. The bad target's third copy, with ``write_again`` on the core reset alone,
fails 12 cases, each with zeros in word 0 of all four ports.

The proof of the gated register file against release 1.4's now holds the core reset off
during the four edges after a write's issue, since release 1.4 loses the write there. Without
the hold-off it gives ``COUNTEREXAMPLE on g_equal[2].equal_coef_write at step 14``; with it the
proof closes by signal correspondence in 97 s.

The coefficient load proofs
---------------------------

CI on commit 2887d25 failed ``proof-coef-regs``, which shows that the register file loads a
partition only three cycles after the partition reports idle, since the second write
leaves without a new idle report. Its first counterexample also began with an owed write
in a state that no AXI reset had cleared, and its second let both free clocks and a core
reset pulse between two core edges bring a ``COEF_CTRL`` write in before the reset, which
the register file's 2:1 clocks rule out. The harness now starts where both resets are low
together, runs the AXI clock at half the core clock with rising edges aligned, and releases
each reset at an edge of its clock. Its property allows the second write: the register
file's reset low at one of the last 5 core edges and the port's enable low at each of the
last 6. With 4 and 5 the proof fails, with 5 and 6 it passes in 8 s. ``proof-coef-write``
assumes the same of the partition's own reset over 6 edges, one more for the skew between
the two synchronizers, and passes in 18 s; the partition's reset clears any pass in flight,
and a pass starts only on an instant while the port is enabled. Both bad cases still fail
with a counterexample (commit 7df5e18).

Other commands
--------------

We read the other commands that the register file answers for the same cause. A coefficient
readback is answered only when its word returns, or with SLVERR and 0 once the core reset is
seen. A BIST start is answered at the edge at which the controller accepts it, so a later core
reset ends a run that has started, and clears its results as the specification gives. A
status clear acts at the edge that answers it, in registers that only the AXI reset clears.
Register writes are answered from the AXI registers, and the slices reload their core-side
copies after every core reset. None needs a change.

What is open
------------

The testbench moves all four partitions' resets together, so no case has one port with the
new word and another with the old, which K3 allows. Between the second write's issue and its
arrival the testbench accepts either word after an AXI reset, where the RTL gives the new one.

The test cannot show that the hold-off on ``awready``, ``wready`` and ``arready`` is needed.
Without it the first transfer after the reset still reaches the slices one core edge after
the partitions have taken the second write (next handshake at W+18, second write at the
memories at W+19), so every case passes. The hold-off stays, because that margin is one edge.
