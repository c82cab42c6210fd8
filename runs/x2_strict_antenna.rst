X2: both levels under the kit's stricter antenna deck
=====================================================

The kit's antenna deck (``antenna.drc``) decides from the whole net whether a gate has a
diode, so a gate whose wire reaches a driver or diode only through a higher metal is held
to Ant.e (a ratio of 20,000) where the process calls for Ant.b (200). Sign-off's antenna
check judges the same way. At a partition's edge that is the normal case: a partition's
input gates are driven from the top, and the top's gates behind a partition output are
driven from inside the partition, each through the pin layer (Metal2 or Metal4) only.

We ran a stricter copy of the deck on both levels' final GDS, built by main at commit
67010eb. Both GDS files are byte for byte those of release 1.2 (run R7).

Strict deck
-----------

``make antenna-strict`` writes the copy into the build folder from the installed deck at
every run. Three edits make it strict:

* the net-wide diode flag is always 0, so every gate is held to Ant.b and Ant.d;
* the ratio of each metal and via is read together with the diffusion of its net;
* a metal's or via's ratio is 0 once a diode larger than 0.16 um2 is joined by the layers
  up to it, so the cumulative sum counts only the layers below the join.

The target counts each edit in the copy and stops if one did not take, so a changed kit
deck cannot run unchanged. ``scripts/antenna_strict.py`` reads each report, fails on a
missing, unreadable or incomplete one, names the instance under every marker (through the
partition's DEF for a marker inside a partition) and fails on any marker that
``flow/antenna_standing.txt`` does not list with its reason. It also fails on a row there
that no marker matches. No file of the kit is copied into the project.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Markers
     - Deck run time, 2 threads (by hand)
     - Deck run time, 4 threads (``make antenna-strict``)
   * - ``asrc_port``
     - 0
     - 5 min 37 s
     - 7 min 10 s
   * - ``asrc_top``
     - 0
     - 17 min 26 s
     - 22 min 50 s

Both levels pass with no marker, so no ratio stands and the standing list is empty. The
deck runs mostly on one core, and the machine carried a load of 10 to 20 from other jobs,
which explains why four threads came out slower. The top took up to 2.6 GB. The whole
target took 30 min 11 s, and the parser a few seconds.

Margins
-------

To see how close the partition edges come, we ran the same copy once more with the rule
values halved (Ant.b 100, Ant.d 10, from a copy of the kit's rule values passed as
``-rd drc_json_default``). This was a one-off and is not a target. No via reached 10.
Cells with a metal ratio of 100 and more:

.. list-table::
   :header-rows: 1

   * - Cells
     - At 100 or more
     - At 180 or more
     - Worst
     - Where
   * - partition alone
     - 195
     - 45
     - 199.7
     - ``rebuffer3884``, a buffer inside the partition
   * - partition cells alike in all four placements
     - 192
     - 44
     - 199.7
     - the same buffer
   * - partition cells that the top's wire reaches (input buffers)
     - 151
     - 8
     - 199.5
     - ``u_port2/input4596`` on ``core_rst_n``, under 100 in the partition alone
   * - top cells driven by a partition output
     - 188
     - 77
     - 195.8
     - the port buffers on ``out_*``, such as ``output4403`` behind 172 um of Metal3
   * - other top cells
     - 357
     - 34
     - 199.8
     - ``rebuffer956`` on ``u_capture._0820_``
   * - cells inside the memories
     - 2
     - 0
     - 122.0
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``

The two classes at the partition edge come no closer to the limit than the rest of the
layout, where the router repairs a net only once it reaches the limit. The router's own
check (``check_antennas -verbose`` on the top's final database) gives the same figures for
the two worst edge nets, and counts the driver from the same layer as the strict deck:

.. list-table::
   :header-rows: 1

   * - Gate
     - Strict deck
     - Router, last layer without the driver
     - Router, first layer with it
   * - ``output4403/A`` (net ``net4403`` from ``u_port3``)
     - 195.8
     - 195.84 on Metal3, limit 200
     - 196.74 on Metal4, limit 14,172
   * - ``u_port2/core_rst_n`` (``input4596`` inside)
     - 199.5
     - 199.51 on Metal4, limit 200
     - 286.13 on Metal5, limit 14,172

So the router already holds both edge classes to Ant.b up to the layer where the driver
joins. It sees the partition's inputs through the abstract's gate areas for every layer and
its partial metal areas (run record T2). With no marker to mend, the diodes that the kit's
notes suggest beside the partitions' inputs and beside the gates that the partitions drive
were not added, and the layouts, ``route.tcl`` and ``route_repairs.tcl`` of both levels are
unchanged.

Bad cases
---------

``make antenna-strict-bad`` writes a small GDS (``tests/cases/antenna_jump``) with two
gates of 0.065 um2, each with 24 um2 of Metal2. One reaches a 1 um2 diode on Metal1, the
other only through Metal3. The kit's deck passes both. The strict copy marks the second
alone, at 371.7 on Metal2 and every metal above, and the check fails:

.. code-block:: text

   STRICT ANTENNA antenna_jump: 6 markers on 1 gates, report build/antenna/bad/antenna_jump.lyrdb
   FAIL Ant.b_Metal2 0.50,10.25 ratio 371.7 at 0.50,10.25 -
   FAIL strict antenna antenna_jump: 6 findings

With the six markers listed as standing it passes, and with the Metal2 row removed it fails
on that marker alone. On the partition's real report, ``make antenna-strict-port`` failed
with a standing row that no marker matches, and with the report cut short ("cannot read
report"). The deck itself exits 1 on a GDS that does not exist, and leaves no report.

Release 1.3 layouts
-------------------

``make antenna-strict`` ran again with 2 threads on a build of commit c629019, whose final
GDS of both levels carry the same SHA-256 as release 1.3's (run R8), with the spare cells
and the new AXI root. It took 41 minutes, 15 for the partition and 26 for the top, and
found no marker on either level, so no ratio stands:

.. code-block:: text

   PASS strict antenna asrc_port: no marker
   PASS strict antenna asrc_top: no marker

The run with halved limits was not repeated on these layouts.

Not checked
-----------

* Sign-off's DRC, LVS, routing and antenna checks and the slack runs were not repeated,
  since no layout changed. Run R7 judged the same GDS.
* ``make antenna-strict`` is in neither ``make ci`` nor ``make signoff``, so a new layout is
  judged by it only when it is run by hand. Edge nets at 195 to 199.5 leave little room.
* The half-limit run names instances through the DEF and the LEF sizes, so a marker on a
  cell's edge can be given to its neighbour.
