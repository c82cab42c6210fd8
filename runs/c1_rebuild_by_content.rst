C1: rebuilds by content
=======================

make decided every stage of both levels by dates. A fresh clone gives every source a new
date, so a clone handed the build folder of an earlier run of the same commit redid the
whole layout of both levels, and so did a touch of the sources. A changed script redid its
stage and every stage after it, whether or not the stage's output had changed.

Each rule that writes a file now lists its inputs through ``by_content``. The function
turns every input into a stamp under ``build/.content`` that holds the input's sha256. The
stamp's recipe runs on every call of make, but the stamp is replaced only when the hash
differs, and make reads the stamp's date again after the recipe. An input whose date alone
moved leaves its stamp older than the targets, so nothing is remade. The partition's views
also depend on ``by_value`` of ``PORT_VIEW_DB``, the database that ``$(wildcard)`` picks when
make reads the files, so that a change of that choice remakes them. The choice is fixed at
that moment, so that the recipe reads the database that the rule depends on.

A stage can no longer rely on an earlier stage to pass a change on by date. When the earlier
stage's output comes out unchanged, the later stage is not remade, so each stage now lists
every file that it reads. The partition's stages list the SDC, ``setup.tcl`` and the common
scripts, the top's stages also list the partition's views, and the clock tree and ECO rounds
list the layout hooks. Before, the routing and ECO rules listed only their own scripts and
the stage before them.

Runs
----

``scripts/rebuild_check.sh`` ran on the working tree of commit 67010eb with these changes.
It cloned the tree and built the layout targets there from an empty build folder (``gds-top
views-top``, both final pictures, the pin order and both hand-off manifests), then cloned
it again, copied that build folder in with ``cp -a`` and ran the cases below with ``make
--trace``. It took 395 s in all, of which the build took 297 s. The machine was shared, with
a load of 10 to 17 on its 15 cores. The script ran again with ``--script
flow/asrc_top/cts.tcl`` on the same build folder, and the skew row was run by hand in the
clone of the first run afterwards.

An earlier run of the script copied none of the reference build folder into its clone,
because the script's own folder held that build folder and the copy left it out. The clone
was built from empty and the first case failed with 59 targets remade. The copy was mended
before the runs recorded here.

.. list-table::
   :header-rows: 1

   * - Case
     - By date (commit 67010eb)
     - By content
   * - fresh clone with the earlier build folder
     - 40 files, all 26 layout stages of both levels (``make -n``)
     - nothing, 2 s. ``make -n signoff`` remakes nothing, 5 s
   * - every tracked file touched
     - 38 files, all 26 layout stages (``make -n``)
     - nothing, 2 s
   * - comment line appended to the partition's ``cts.tcl``
     - not run. The clock tree and every stage after it at both levels, by the rules
     - ``4_cts.odb`` alone, 18 s. Its database came out the same, byte for byte
   * - block property written ahead of that script's ``write_db``
     - not run
     - ``4_cts.odb``, ``5_route.odb``, ``6_final.odb`` and the partition's views, then the
       partition's hand-off SPEF copies, SDCs and manifest, 66 s. ``final.def``, the GDS,
       LEF and Liberty came out the same, so the top was not remade
   * - the same property in the top's ``cts.tcl``
     - not run
     - the top's clock tree, routing, four ECO rounds, fill and views, then its hand-off SPEF
       copies, SDCs and manifest, 220 s. The rounds' DEF files came out the same, so their
       extractions were not remade, and no partition stage was
   * - ``set cts_max_skew 0.140`` in the partition's script
     - not run
     - 22 of the 26 layout stages (all but the partition's synthesis, floorplan, scan and
       placement) and 55 files, 322 s
   * - second call after the changes
     - not run
     - nothing, 3 s

The trace names the stamp that remade each stage. A fresh clone rehashes the script and
replaces nothing:

.. code-block:: text

   flow/content.mk:27: update target 'build/.content/flow/asrc_port/cts.tcl.sha256' due to: flow/asrc_port/cts.tcl FORCE
   flow/content.mk:27: update target 'build/.content/build/asrc_port/4_cts.odb.sha256' due to: FORCE

With the block property, each stage is remade for the stamp of the one before it:

.. code-block:: text

   flow/asrc_port/backend.mk:16: update target 'build/asrc_port/4_cts.odb' due to: build/.content/flow/asrc_port/cts.tcl.sha256
   flow/asrc_port/backend.mk:23: update target 'build/asrc_port/5_route.odb' due to: build/.content/build/asrc_port/4_cts.odb.sha256
   flow/asrc_port/backend.mk:31: update target 'build/asrc_port/6_final.odb' due to: build/.content/build/asrc_port/5_route.odb.sha256
   flow/asrc_port/backend.mk:76: update target 'build/asrc_port/views/asrc_port_slow.lib' due to: build/.content/build/asrc_port/6_final.odb.sha256

With the new skew bound the partition's Liberty changed, and the top followed from synthesis:

.. code-block:: text

   flow/asrc_top/top.mk:36: update target 'build/asrc_top/synth.v' due to: build/.content/build/asrc_port/views/asrc_port_slow.lib.sha256

By date, the same fresh clone started from the partition's synthesis:

.. code-block:: text

   Makefile:67: update target 'build/asrc_port/2_scan.odb' due to: build/asrc_port/1_floorplan.odb flow/asrc_port/scan.tcl

The script fails a case when a file target is remade in the first two cases, and in the
third when the script's stage is not remade, when a stage before it is, or when a target is
remade for anything but a stamp that the run replaced. ``--date-rule`` is the bad case. It
moves ``flow/asrc_port/route.tcl`` out of ``by_content`` in the clone's routing rule, which
leaves that rule depending on the script's date. The script then failed both of the first
two cases and exited 1 (9 passed, 2 failed):

.. code-block:: text

   FAIL fresh clone: 1 targets remade
     flow/asrc_port/backend.mk:23 build/asrc_port/5_route.odb flow/asrc_port/route.tcl

The routing came out the same, so the stages after it were not remade.

CI and the release run still start from an empty folder. ``make -n ci`` from an empty folder
prints the same commands as at commit 67010eb, apart from the stamps' own. ``make -j 3 ci-port
ci-top PORT_VIEW_DB=build/asrc_port/3_place.odb`` ran from an empty folder in a fresh clone in
70 s. Both equivalence checks ended EQUIVALENT, both early sign-off runs passed, and a
second call of the placement targets remade nothing. A dry run with
``PORT_VIEW_DB=build/asrc_port/2_scan.odb`` would remake the partition's views for the
``PORT_VIEW_DB.value`` stamp alone.

On the release
--------------

The script ran again in a clone of the release commit d775794 with ``--from`` the build
folder of run R8, a ``make signoff SIGNOFF_FLAGS=--release`` from empty in another clone of
that commit. Its first try failed the first case on the two pin lists (``doc/pins``), which
the script listed among the layout targets: ``make pin-order`` writes committed files and no
sign-off run makes them, so R8's build folder had no stamp for their script, and the clone
remade both, with equal content. The pin lists were taken out of the script's targets, and
the script ran again in 118 s, all 11 passing:

.. code-block:: text

   PASS fresh clone: nothing remade
   PASS fresh clone, make -n signoff: nothing remade
   PASS every tracked file touched: nothing remade
   PASS comment: port stage 4_cts.odb remade for flow/asrc_port/cts.tcl
   PASS comment: no stage before 4_cts.odb remade
   PASS comment: every target remade for a content change of this run
   PASS database: port stage 4_cts.odb remade for flow/asrc_port/cts.tcl
   PASS database: no stage before 4_cts.odb remade
   PASS database: every target remade for a content change of this run
   PASS database: 3 stages after it remade
   PASS second run after the changes: nothing remade

With the comment line only ``4_cts.odb`` was remade, and it came out the same. With the
block property, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``, the partition's views and
its hand-off SPEF copies, SDCs and manifest were remade, and no top stage, because the
partition's views came out the same. With ``--date-rule`` on the same folder the script
failed the first two cases on ``5_route.odb`` (for the date of
``flow/asrc_port/route.tcl``) and exited 1.

A real ``make --trace signoff SIGNOFF_FLAGS=--release`` then ran in a further fresh clone of
d775794, with R8's build folder copied in by ``cp -a``. It exited 0 after 1,305 s, both
levels SIGNOFF PASS with ``--release``, and its trace names no file target remade but the
content stamps, whose recipes run on every call and left every hash as it was: no
synthesis, layout, extraction, GDS, view or hand-off file was made again. The time is the
two sign-off runs, the own checks and the hand-off read-back, which run on every call.

Findings
--------

- The flow is repeatable. Two builds from an empty folder, in the working tree and in the
  check's first clone, gave the same hash for every stamped file but 16 SPEF files, whose
  ``*DATE`` line carries the time of the extraction. A DEF that is extracted again
  therefore always counts as changed, and so do the hand-off's SPEF copies and manifest.
  The top's stages take no SPEF of the partition, so this remakes no layout stage.
- Hashing the 143 inputs of the layout targets, about 1.3 GB, takes 2 to 4 s on every call
  of make. ``make signoff`` calls make five times.
- ``make -n`` rewrites the stamps of inputs that changed. A stamp is then newer than its
  targets, so the next real call remakes them, as it should.

Not covered
-----------

- Recipes, make variables (``THREADS`` among them), tool versions, the kit's files and,
  outside the hand-off's constraints, the sign-off helper that the SDCs source are not
  stamped, as they were not prerequisites before. After such a change the level is cleaned (``make clean-port clean-top``).
- Phony targets still run on every call: the floorplan checks, early sign-off, equivalence,
  the own checks, the testbench runs, the proofs and the hand-off read-back. They write into
  their own folders and none of them is a file rule.
- A build folder copied without its dates (plain ``cp`` or ``scp``) is remade wherever a
  stamp lands newer than its target. One that predates the stamps is remade once.
- ``make signoff`` was not run, only its dry run in the fresh clone. ``make ci`` was not run
  whole: the testbench, mutant and proof targets are unchanged phony targets.
- The check's stage list for the third case is fixed in the script, so a new stage must also
  be added there.

Adding a rule
-------------

A rule that writes a file lists all that it reads inside ``$(call by_content,...)``: the
outputs of the stage before it, its own script, and the level's ``PORT_STAGE_INPUTS``,
``TOP_STAGE_INPUTS`` or ``TOP_ECO_INPUTS``. Its recipe uses ``$(first_input)`` where it
would use ``$<``. A choice that make takes from the build folder when it reads the files is
fixed with ``:=`` and listed with ``$(call by_value,NAME)``. Pattern and static pattern rules
take ``%`` inside ``by_content`` as usual. Phony targets stay as they are.
