X3: the four open nets of the first partition-pin diode placement
=================================================================

The top's routed antenna repair puts a diode beside a partition pin whose gate inside the
partition still fails the check (``place_block_pin_diodes`` in
``flow/asrc_top/route_repairs.tcl``). Its first version (commit c0a6646) placed the diodes
at the first check, on seven nets, and sign-off then reported four of those nets open.
Release 1.5 places them from round 1 on, two diodes, and the cause was left open (run R10,
section Failed on the way). We reproduced the first version on release 1.5's clock-tree
database and found the cause. The nets were never open. Four diodes sat at bus pins and
took the pin's bare brackets into their instance names, and the timer could not match
those names in the extracted SPEF.

Reproduction
------------

We rebuilt the top's route stage in a build folder of its own from release 1.5's
``build/asrc_top/4_cts.odb``, with the partition views of the same build and 4 threads. A
scratch copy of ``route.tcl`` (and of ``eco.tcl`` for the ECO rounds) adds one line after
``source flow/asrc_top/route_repairs.tcl``, which sources a file of replacement procs or
settings:

.. code-block:: tcl

   if {[info exists ::env(VARIANT)] && $::env(VARIANT) ne ""} { source $::env(VARIANT) }

A scratch makefile includes the project's ``Makefile`` and runs each variant with the
stage's own environment, ``$(TOP_ENV) RESULTS=build/x3/NAME VARIANT=... $(call
layout,...)``, then ``$(call extract,...)``, the four ECO rounds and ``finish.tcl`` as
``flow/asrc_top/top.mk`` does. The first version's variant holds the two procs of commit
c0a6646. With no variant the stage gave release 1.5's ``5_route.def`` byte for byte, and the
whole chain its ``final.def`` (SHA-256 ``788e4e48e6c12b2e``), so the state at the first
check is the release's own. The scripts stayed in the build folder.

At the first check the repair found 199 nets, seven of them at partition pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Partition pin
     - Worst ratio (limit 200)
     - Diode moved by legalization
     - Region
     - Sign-off's parasitics
   * - ``_1348_``
     - ``u_port2/cfg_gain[44]``
     - 285.49, Metal4
     - 9.00 um, two rows up
     - none
     - partial
   * - ``_1360_``
     - ``u_port2/cfg_gain[56]``
     - 236.19, Metal4
     - 7.56 um, two rows up
     - none
     - partial
   * - ``_1718_``
     - ``u_port3/cfg_gain[30]``
     - 223.86, Metal3
     - 3.78 um
     - none
     - partial
   * - ``_1936_``
     - ``u_port2/cfg_rate_inc[24]``
     - 208.72, Metal4
     - 3.78 um
     - ``facing_u_port2``
     - partial
   * - ``_2276_``
     - ``u_port2/coef_write``
     - 716.38, Metal5
     - 19.14 um
     - ``facing_u_port2``
     - complete
   * - ``test_mode``
     - ``u_port0/test_mode``
     - 314.09, Metal5
     - 3.78 um
     - ``facing_u_port0``
     - complete
   * - ``net2732``
     - ``u_port0/core_rst_n``
     - 672.99, Metal5
     - 3.78 um
     - ``facing_u_port0``
     - complete

The first version placed all seven diodes in round 0, the check then passed, and no further
round ran. Sign-off on the routed DEF (``--only parasitics``, then ``routing,antenna`` and
``placement``) gave the four nets of the first record:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 19 s
           fail slow_1p08V_125C: 4 of 16768 loaded nets have no or partial parasitics (unrouted or open?): _1348_, _1360_, _1718_, _1936_
   PASS  antenna      1 of 1 items passed, 14 s
   PASS  routing      6 of 6 items passed, 60 s
   PASS  placement    3 of 3 items passed, 2 s

The same four nets failed after the ECO rounds and fill, on ``final.def``, where routing
again found no open net.

Cause
-----

The wires are closed. The routing check traces every wire and found no open net, and the
SPEF holds each diode's pin in its net's resistor tree (for ``_1348_``, ``*2719:85 *16826:A
20``, one via of 20 ohms down to the diode). A picture of ``_1348_`` alone (``save_image`` on
a copy of the DEF that keeps only that net's wiring) shows the wire rising from the pin at
the partition's edge to the diode two rows up and on to the router's own diode
``ANTENNA_4``.

The timer's log names the fault:

.. code-block:: text

   [WARNING STA-1648] .../parasitics/slow_1p08V_125C.spef line 127875, instance antenna_u_port2_cfg_gain\[44\]:A not found.
   [WARNING STA-1650] .../parasitics/slow_1p08V_125C.spef line 127882, net antenna_u_port2_cfg_gain\[44\] not found.

The proc named each diode ``antenna_<partition>_<pin>``, so a bus pin gave
``antenna_u_port2_cfg_gain[44]`` with bare brackets. In the database, bare brackets mark a
bus bit, and the names that come from the netlist keep their brackets escaped
(``u_regs.g_port\[2\].u_slice.cfg_gain\[44\]$_DFF_PN0_``). The SPEF escapes every bracket,
and the timer, which reads the database and then the SPEF, found no instance named
``antenna_u_port2_cfg_gain\[44\]``. That load then had no parasitics, which the check reports
as "partial (unrouted or open?)". The four failing nets are exactly the four bus pins among
the seven. Release 1.5 passed only because the two nets that round 0 of the repair leaves,
``test_mode`` and ``coef_write``, are plain pins.

We changed names alone on otherwise identical DEFs:

.. list-table::
   :header-rows: 1

   * - Layout
     - Diode names
     - Parasitics
   * - first version, round 0
     - as placed (``..._cfg_gain[44]``)
     - FAIL, the four nets
   * - the same DEF
     - brackets replaced (``..._cfg_gain_44``)
     - PASS
   * - the same DEF
     - brackets escaped (``..._cfg_gain\[44\]``)
     - PASS
   * - release 1.5's ``5_route.def``
     - ``antenna_u_port0_test_mode[0]``
     - FAIL, ``test_mode``
   * - release 1.5's ``5_route.def``
     - ``antenna_u_port0_test_mode[0]_a``
     - FAIL, ``test_mode``

The other suspected causes were each seen not to decide it:

* Legalization moved every diode, the three that passed among them. The proc asks for the
  row at the partition's top edge (y = 1530.90 um), which the floorplan's band keep-out has
  cut, so each diode went to the first row at 1534.68 um or one row above it, and
  ``coef_write``'s moved 15.36 um along it. The router wired every diode where it stood.
* Regions did not decide it either. Three bus-pin diodes (``cfg_gain[44]``, ``cfg_gain[56]``
  and ``u_port3``'s ``cfg_gain[30]``) lie in the 39.84 um gap between the two boxes of their
  partition's facing region and joined none, while ``cfg_rate_inc[24]`` failed inside
  ``facing_u_port2``. Placement was clean.
* The incremental global route played no part. The first version kept the nets' wires. The
  release's proc, with its destroyed wires and routed cells held in legalization, run from
  round 0 wired 29 nets differently, the seven among them, and failed on the same four
  nets. With the new names it gave the fixed layout below byte for byte.
* Scan did not touch the nets. Nothing restitches the chains in the route stage. The four
  nets each drive a scan input because a configuration register's output also feeds the
  next flip-flop of its chain, but ``coef_write``'s net feeds one too and passed.
* Two diodes did meet on one site. The router's diode ``ANTENNA_4`` on ``_1348_`` stood where
  the new diode was legalized and moved 8.58 um, and the layout stayed legal.

Change
------

Two commits change ``flow/asrc_top``:

* ``place_block_pin_diodes`` writes a bus pin's index into the diode's name without
  brackets (``antenna_u_port2_cfg_gain_44``). The names of plain pins are unchanged.
* ``block_pin_diode_round`` in ``setup.tcl`` sets the first round that places these diodes.
  It stays at 1, and the derivative layout takes the same value from the row layout's setup.

With both commits and the value at 1, the route stage, the ECO rounds, fill and the GDS merge
gave release 1.5's ``final.def`` and GDS (``33d079803b26b193``) byte for byte. At 0 they gave
the layout in the last column below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5, round 1 (rebuilt with both commits)
     - First version, round 0
     - Round 0 with the new names
   * - diodes at partition pins
     - 2
     - 7
     - 7
   * - nets partly annotated, ``5_route.def`` and ``final.def``
     - 0 and 0
     - 4 and 4
     - 0 and 0
   * - routing (opens, rules, shorts) on ``final.def``
     - pass (run R10)
     - pass
     - pass, 0 of 16,835 nets open
   * - antenna, placement
     - pass (run R10)
     - pass on ``5_route.def``
     - pass on ``final.def``
   * - LVS on the merged GDS
     - pass (run R10)
     - not run
     - pass, 65,418 instances, 19,946 nets
   * - setup and hold (slack)
     - +0.496 ns, +0.016 ns
     - not run
     - +0.497 ns, +0.016 ns
   * - cell area (um2)
     - 376,245
     - not run
     - 376,287
   * - ``final.def`` and GDS
     - release 1.5's, byte for byte
     - -
     - -

Not checked
-----------

* The kit's DRC deck and the strict antenna deck (``make antenna-strict``) did not run on the
  round-0 layout, and neither did electrical and slack on the first version's.
* No whole sign-off ran on either round-0 layout. Power, IR drop, flat timing, the clock
  checks and the hand-off views were not rebuilt.
* We did not find where inside the timer the lookup fails. We only saw that bare brackets
  fail, in any place of the name, and escaped ones pass.
* The row at the partition's top edge and the gaps between region boxes move or free these
  diodes, and the proc was left as it is there.
