Liffey-ASRC release notes
=========================

Every release hands over both levels, the partition ``asrc_port`` and the top ``asrc_top``,
and from release 1.6 the derivative top ``asrc_top_2x2``. Each is named below by its
commit and by the run that signed it off, and the run records give that run's figures in
full.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Main change
   * - 1.7
     - ``7df5e18``
     - R12
     - a coefficient write cut by a core reset after its OKAY issued again after the reset;
       both top layouts new, release 1.5's partition unchanged
   * - 1.6
     - ``3690ca4``
     - R11
     - the derivative top layout ``asrc_top_2x2``, the partitions in two rows of two, around
       release 1.5's partition; release 1.5's two layouts rebuilt bit for bit
   * - 1.5
     - ``778cc27``
     - R10
     - clock gating at both levels, every mask new
   * - 1.4
     - ``3a5add9``
     - R9
     - test-mode exit in every reset synchronizer, a metal-only ECO of release 1.3
   * - 1.3
     - ``d775794``
     - R8
     - spare cell groups and the ECO stage
   * - 1.2
     - ``1290352``
     - R7
     - tests and proofs for the mutation survivors, with release 1.1's layouts
   * - 1.1
     - ``a93224e``
     - R6
     - register file slices above the partitions and a 219.24 um north strip
   * - 1.0
     - ``f6d4262``
     - R3
     - first release

Release 1.7
-----------

Commit ``7df5e18``, signed off in run R12, which ran on commit ``2887d25``: the commits
between change only the own testbenches' shared code and the harnesses of
``proof-coef-regs`` and ``proof-coef-write``, none of which ``make signoff`` reads, and CI
failed ``proof-coef-regs`` at ``2887d25`` (run record B3). A coefficient write that gets OKAY must reach the
memories of every port that ``COEF_CTRL`` selects, since the core reset keeps memory
contents. Release 1.6 answered the write at the core edge that issued it, and a core reset
that asserted in the next three edges dropped it (run record B3). The register file now
remembers a write that a core reset may have cut and issues it again two core edges after
the reset ends, and no AXI transfer is accepted until that second write has reached the
memories. A second strobe register, which either reset clears, issues it, so an AXI reset
drops the owed write rather than writing the cleared address and data. The interface
specification (section Conflicts) gives both outcomes. Nothing changes without a core
reset, and the sign-off testbench's runs are release 1.6's.

The register file is in the top, so both top layouts are built anew from release 1.6's
floorplans, and the partition is release 1.5's, rebuilt with run R10's GDS. The
derivative's first layout of this RTL missed the core reset's recovery, and it now buffers
its reset trunks in a second level (run record T6). Against release 1.6:

- row top: setup +0.759 ns against +0.496 ns, hold +0.009 ns against +0.016 ns (shift, the
  ``up_mask`` input into the capture register), power 36.76 mW against 36.53 mW, the top's
  own share 5.03 mW against 4.80 mW, cell area 376,319 um2 against 376,245 um2
- derivative: setup +0.854 ns against +0.354 ns, hold +0.019 ns against +0.004 ns, power
  36.33 mW against 36.36 mW, own share 4.60 mW against 4.63 mW, cell area 372,077 um2
  against 375,425 um2
- synthesis: 7,882 cells for the top against 7,846, and 3,951 flip-flops against 3,942, spares
  aside; the top's scan chains hold 987, 987, 987 and 986 flops
- a new own test in CI, ``make coef-write-reset``, applies the core reset 0 to 8 core edges
  after a coefficient write's handshake and the AXI reset around the second write, 276
  cases, and fails on three copies of the register file (``make coef-write-reset-bad``)
- the specification, interface specification and integration notes state five behaviours
  as the RTL has them and close twenty gaps, among them the minimum low time of
  ``core_rst_n`` (4 core cycles) and the latency for every lane count

Release 1.6
-----------

Commit ``3690ca4``, signed off in run R11. A second layout of the same top, ``asrc_top_2x2``,
for a slot about 2.1 mm wide: release 1.5's partition, unchanged, in two columns of two with
the north row mirrored about the x axis, and the top's logic in a 111-row strip between the
rows (floorplan note, section Derivative layout; run record T5). The RTL, the constraints,
the locked testbench and the limits are release 1.5's, and the partition and the row top
rebuild with run R10's GDS, which stays the release of record for the first chip. Against
the row layout:

- die: 2096.16 x 3481.38 um (7,297,530 um2) against 4162.08 x 1753.92 um; the column
  channel 30.24 um, the rows 419.58 um apart across the strip
- pins: ports 0 and 1 on the south edge, ports 2 and 3 on the north edge, every other pin on
  the west edge; the TopMetal2 supply pairs at a pitch of 50.70 um, one in each pin strip
- shared logic: the capture register and the decoder at the strip's west end, the reset
  synchronizers, time base and BIST controller between the columns, a buffer for each
  cluster of 200 registers on both reset nets
- power: 36.36 mW, the top's own share 4.63 mW (36.53 and 4.80 mW for the row layout)
- timing: setup +0.354 ns, hold +0.004 ns (shift), flat timing +0.383 and +0.015 ns; clock
  arrival within 0.046 ns
- hand-off: its own folder and the cell name ``asrc_top_2x2`` in every view

Also in release 1.6: own tests for the partition's three survivors of release 1.5's default
mutation draw (run record M4), the cause of the first partition-pin diodes' open nets
found and their names freed of brackets (run record X3), and this page.

Release 1.5
-----------

Commit ``778cc27``, signed off in run R10. This is an all-layer release for power. Both
levels gate their clocks by register group, and the function at the pins is unchanged. Each
gate takes a register group that holds its value in some cycles, and its enable is that
group's load condition. The hold muxes that those groups had are gone (Liffey-ASRC
specification, section Clock gating, and design review P1 to P5). Release 1.4's test-mode
exit is now in the RTL, with the exit flip-flops off the scan chains.

Against release 1.4 (power record W1, unit by unit):

* The partition has 62 gates (11 in release 1.4) over 4,165 of its 4,480 flip-flops, and
  the top 69 over 3,591 of its 3,942. The time register, the time base, the synchronizers,
  the rate register, the response register, the BIST start detector and the result flags
  stay on the free clock, with the small groups that the specification lists.
* On the testbench's workload a partition draws 7.93 mW against 18.75 mW. The top draws
  36.53 mW in all against 97.41 mW, of which 4.80 mW are its own against 22.41 mW.
* Synthesis gives 16,052 cells for the partition and 7,846 for the top, against 17,799 and
  10,005. The cell areas are 475,282 and 376,245 um2.
* Setup is +1.335 ns and hold +0.034 ns in the partition, +0.496 ns and +0.016 ns at the
  top. Every gate's clock-gating check lies at least 0.5 ns from its level's worst path.
* Every mask is new. The die, the outline, the pins and their order are release 1.4's, and
  every pin is placed where the committed pin list has it.
* All 288 and 504 spare cells are free again, on their local leaves. The ECO stage stays,
  and ``make eco-stops`` runs on this release's layouts.
* New own tests in CI count every gate's edges against its load condition, count the exit's
  edges in all ten domains on the RTL, start BIST from the pin after long idle periods,
  follow every configuration register to the partitions' pins, and prove the top's gated
  register file, capture and BIST controller equal to release 1.4's from reset. The
  register-for-register proof against release 1.0 ended with the gated copies.

Two nets into partition pins, ``test_mode`` and a coefficient write, reach their drivers
only through TopMetal1 over Metal5 wire beyond the antenna limit, where the router's repair
finds no row. The top's routed repair therefore places a diode beside such a pin. Its first
version placed diodes on 7 nets, and 4 of them, each also a scan input's net, came out open
in sign-off's extraction, for a cause that was not found. The repair now places diodes only
for the nets that a round of the repair leaves, 2 in this layout.

Release 1.4
-----------

Commit ``3a5add9``, signed off in run R9. Every reset synchronizer of both levels gains two
exit flip-flops and an AND from the spare groups beside it, so that a domain stays in reset
for 2 to 3 edges of its clock after ``test_mode`` falls, whatever scan left in its stages
(Liffey-ASRC specification, section Scan, and run records B2 and G2). The change is a patch
to a copy of the RTL, synthesized and mapped by hand onto spare cells in one change list a
level under ``eco/``. The ECO stage (``flow/eco/``) makes it on release 1.3's routed
databases, which make rebuilds by content from their frozen RTL and scripts.

Against release 1.3 (run record E1):

* Spares used are 8 in the partition (a clear inverter, two flip-flops and an AND-OR at each
  of its two synchronizers) and 7 at the top (one clear inverter for both synchronizers).
  The other 280 and 497 spare cells, tie cells among them, stay as placed.
* The partition has 22 nets rerouted and the top 18 (sign-off's frozen figure). They are
  the new nets, the second-stage and tie nets that lost a pin, the nets that gained one,
  which keep their wiring and get a branch of 3 to 12 um, and three neighbours in the
  partition.
* Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 change in both levels. Every cell, the
  die, the pins, Via4, Metal5 and the top metals are as released.
* Setup is +1.207 ns and hold +0.040 ns in the partition, +0.106 ns and +0.016 ns at the
  top. The release by the second exit flip-flops is a timed path with +0.609 ns setup and
  +0.351 ns hold in flat timing.
* Power is 18.75 mW and 97.41 mW, as in release 1.3.

The chip's test controller no longer needs to hold the reset pins low before ``test_mode``
falls, and the integration notes say so for releases 1.3 and 1.4. Nothing was pending.

Release 1.5 supersedes these layouts. ``git checkout 3a5add9 && make signoff`` in a clean
checkout still rebuilds release 1.4 with its ECO variants, as in run R9.

Release 1.3
-----------

Commit ``d775794``, signed off in run R8. Both levels carry fixed spare cell groups for a
metal-only fix, planned in the specification (section Spare cells) from sketches of the
test-mode exit in every reset synchronizer, a register file field and a datapath control
term. The ECO stage of this release (``flow/eco.mk`` at that commit) rewires spare cells on
a released database and routes only the nets it touched. Its trial on an inverted status bit
of each level passed sign-off's frozen, equiv, rtl, routing, antenna, drc, lvs and slack
checks with no cell added or moved (run R8).

The release also brought:

* make redoing a stage only when an input's content changes (run record C1)
* one hand-off SDC per mode and corner, and the AXI root following the core tree (run
  record T4)
* memory words corrupted during BIST, and test mode checked at the ports, in the testbench
  (run record M3)

Against release 1.2, the partition gains 288 spare cells and 4,774 um2 of cell area
(488,464 um2), and the top 504 cells and 9,165 um2 (385,916 um2). Power rose from 18.07 to
18.75 mW in the partition and from 94.43 to 97.40 mW at the top. Setup fell at the top from
+0.428 to +0.107 ns and rose in the partition from +1.083 to +1.207 ns. Hold is +0.040 ns
and +0.016 ns. Nothing was pending.

Release 1.2
-----------

Commit ``1290352``, signed off in run R7. The testbench answers those survivors of release
1.1's mutation check that a test at the ports can show:

* the BIST run length, now exact in the specification
* a core reset with a frame waiting
* a stream reset that the core domain sees for one cycle

BIST fault cases put a stuck cell into each memory kind, and catch the time-stamp memory's
BIST write enable stuck at 1. Proofs under ``formal/`` show that the other survivors change
no output, and run in CI (run record M2). All runs of the bench take 16.2 s for the top and
20.7 s for the partition in R7, against 34.6 s and 35.5 s in R6.

The routed netlists were simulated with delays at slow and fast, and were equal to the
zero-delay run in every cycle. This led the specification to state how test mode is left
(run record G1). The layouts and hand-off views are release 1.1's. Nothing was pending.

Release 1.1
-----------

Commit ``a93224e``, signed off in run R6. Each port's registers, and the core-domain
registers that face its partition, now stand in a slice of the register file above that
partition on one shared bus. The top's scan chains run through narrow columns, and the north
strip is sized by the top's logic, 219.24 um at 41% cell density where release 1.0 had
408.24 um at 22% (run records X1, T3 and A1). The top's tree is built of the partitions'
buffer sizes, and a fourth ECO round repairs hold in scan shift.

``make handoff`` builds the package for chip integration under ``build/handoff/`` as for
release 1.0, and the integration notes give the new outline and pin spans. Nothing was
pending.

Release 1.0
-----------

Commit ``f6d4262``, signed off in run R3, with a top of 4162.08 x 1942.92 um. Its figures
stay in run records R3 and A1.
