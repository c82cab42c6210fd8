A1: release 1.0 against release 1.1
===================================

Release 1.1 recovers the north strip of the top. The partition, the function, the register
map and every target stay as in release 1.0. The figures of release 1.0 come from run R3
(commit f6d4262) and those of release 1.1 from run R6 (commit a93224e, the same layouts and
figures as runs R4 and R5), both whole sign-off runs from a clean checkout. Nets per cut,
cells by kind and the longest nets were counted on each run's routed top DEF with
``scripts/cross_section.py`` and ``scripts/layout_figures.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - die
     - 4162.08 x 1942.92 um, 8,086,588 um2
     - 4162.08 x 1753.92 um, 7,299,955 um2
   * - north strip (rows above the partitions)
     - 408.24 um (404.46 um of rows)
     - 219.24 um (215.46 um of rows)
   * - cell density of the north strip
     - 22.3%
     - 41.3%
   * - top's own cell area, synthesized
     - 257,333 um2 (9,718 cells)
     - 259,319 um2 (10,018 cells)
   * - top's own cell area, routed
     - 381,880 um2
     - 376,751 um2
   * - buffers, inverters, delay and clock cells added by the layout
     - 6,512
     - 5,749
   * - hold buffers
     - 186
     - 75
   * - antenna diodes
     - 5
     - 3
   * - routed wire length
     - 4,215,165 um
     - 3,203,819 um
   * - longest top net
     - 2,531.9 um (an upstream input's buffered net)
     - 2,374.5 um (``test_mode``)
   * - setup slack (WNS), slow corner
     - +0.297 ns
     - +0.428 ns
   * - worst hold slack
     - +0.017 ns
     - +0.019 ns
   * - power at the typical corner, with the partitions (estimate)
     - 94.84 mW
     - 94.43 mW
   * - of it the top's clock tree
     - 7.52 mW
     - 7.25 mW
   * - of it the top's registers
     - 14.85 mW
     - 14.74 mW
   * - of it the top's logic
     - 0.18 mW
     - 0.15 mW

Nets across each cut of the strip, by class (run record X1 for release 1.0):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0, channel 0|1
     - 1.1, channel 0|1
     - 1.0, centre
     - 1.1, centre
     - 1.0, channel 2|3
     - 1.1, channel 2|3
   * - broadcast
     - 235
     - 232
     - 240
     - 247
     - 233
     - 232
   * - configuration
     - 237
     - 21
     - 270
     - 33
     - 237
     - 25
   * - register write path
     - 43
     - 63
     - 240
     - 57
     - 41
     - 59
   * - register file, other
     - 1
     - 36
     - 30
     - 39
     - 0
     - 27
   * - returns
     - 63
     - 9
     - 74
     - 18
     - 61
     - 17
   * - time base
     - 32
     - 32
     - 32
     - 32
     - 41
     - 32
   * - BIST bus
     - 17
     - 17
     - 15
     - 37
     - 13
     - 15
   * - scan stitches
     - 189
     - 28
     - 94
     - 26
     - 206
     - 10
   * - upstream pins to the capture register
     - 0
     - 0
     - 1
     - 83
     - 0
     - 0
   * - clocks
     - 7
     - 9
     - 17
     - 14
     - 7
     - 9
   * - resets, test pins, not classed
     - 11
     - 13
     - 17
     - 27
     - 15
     - 11
   * - total
     - 835
     - 460
     - 1,030
     - 613
     - 854
     - 437

The classes that crossed once per partition are gone: a port's configuration and returns
now travel over the register bus and its two read-back chains, and the per-port write path
over the one bus (which runs to the outer slices too, so it rose at the channels). The
broadcast and the time base cross once, as before. The scan chains cross a cut a few times
at most. Two classes grew at the centre. 83 nets run from the upstream pins to the capture register,
which stood west of the centre under the pins in release 1.0 (x = 1,729 to 1,969 um for
four in five of its flops) and now straddles the centre line (1,986 to 2,519 um). The BIST
controller moved from west of the centre (median x = 1,486 um) to the centre (2,064 um),
so more of its bus crosses the centre line.

The top's power falls by 0.41 mW, most of it in the clock tree (0.27 mW), as the top has a
quarter less wire. The registers' share hardly moves, since the flops are the same. Power
is sign-off's figure at the typical corner with the activity of the testbench's
``workload`` run, without glitches, and rests on the kit's SRAM views, so it is an
estimate.
