W1: power of release 1.5 against release 1.4
=============================================

Release 1.5 gates the clocks of both levels. This record sets each level's power, unit by
unit, against release 1.4's, as sign-off measured both: the whole ``workload`` run of the
testbench, the typical corner, the final netlist with its extraction, and at the top each
partition at its own run's figure. Release 1.4's figures are those of its release run R9,
release 1.5's those of the record runs of run R10. The unit tables are printed by
``scripts/power_by_unit.py --rst`` from sign-off's ``power/instances.tsv``, the final
netlist and ``report.json`` of each run. The script sorts each instance into sequential,
clock, combinational or macro power as sign-off does (a cell on a register's clock path
counts as clock), counts flip-flops, gated flip-flops, gates and cells from the netlist, and
fails when its classes do not add up to the report's figures. Each cell gives release 1.4,
then release 1.5.

Levels
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``asrc_port``, 1.4
     - ``asrc_port``, 1.5
     - ``asrc_top``, 1.4
     - ``asrc_top``, 1.5
   * - power
     - 18.75 mW
     - 7.93 mW
     - 97.41 mW
     - 36.53 mW
   * - the top's own share (less the four partitions)
     - -
     - -
     - 22.41 mW
     - 4.80 mW
   * - sequential, clock, combinational
     - 11.36, 5.59, 0.95 mW
     - 3.94, 2.22, 0.92 mW
     - 15.08, 7.18, 0.16 mW
     - 2.09, 2.57, 0.13 mW
   * - memories (partition), partitions (top)
     - 0.85 mW
     - 0.85 mW
     - 75.00 mW
     - 31.73 mW
   * - internal, switching, leakage
     - 14.98, 3.76, 0.007 mW
     - 5.93, 1.99, 0.007 mW
     - 17.86, 4.55, 0.005 mW (own)
     - 3.28, 1.51, 0.005 mW (own)
   * - clock gates, flip-flops gated
     - 11, 2,001 of 4,508
     - 62, 4,165 of 4,512
     - 0, 0 of 3,988
     - 69, 3,591 of 3,998
   * - synthesized cells
     - 17,799
     - 16,052
     - 10,005
     - 7,846
   * - cell area
     - 488,464 um2
     - 475,282 um2
     - 385,916 um2
     - 376,245 um2
   * - static IR drop, worst rail
     - 0.026%
     - 0.022%
     - 0.133%
     - 0.050%
   * - setup, hold
     - +1.207, +0.040 ns
     - +1.335, +0.034 ns
     - +0.106, +0.016 ns
     - +0.496, +0.016 ns

The flip-flop counts include the spare flip-flops (32 and 56), which stay on the free clock
as planned, and the top's release 1.5 count the four exit flip-flops. The goals of release
1.5 (partition at most 10.0 mW, top at most 50.0 mW and its own share at most 10.0 mW) hold
with 2.07, 13.47 and 5.20 mW to spare.

Partition by unit
-----------------

The partition's own registers are those at its top level: frame, time, configuration and
coefficient registers, and the five capture and output registers. The clock tree row holds
the tree's buffers; a gate counts as clock power in its unit.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - gated
     - gates
     - cells
     - sequential mW
     - clock mW
     - combinational mW
     - macros mW
     - total mW
   * - u_interp
     - 802 / 802
     - 0 / 747
     - 0 / 16
     - 7260 / 6687
     - 4.00 / 2.06
     - 0.00 / 0.04
     - 0.73 / 0.70
     - 0.00 / 0.00
     - 4.73 / 2.80
   * - clock tree
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 711 / 879
     - 0.00 / 0.00
     - 5.56 / 2.09
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 5.56 / 2.09
   * - asrc_port registers
     - 1028 / 1028
     - 433 / 943
     - 6 / 19
     - 1036 / 1338
     - 2.85 / 0.76
     - 0.01 / 0.04
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 2.87 / 0.79
   * - u_ncts
     - 373 / 373
     - 0 / 260
     - 0 / 10
     - 1985 / 1595
     - 1.56 / 0.53
     - 0.00 / 0.02
     - 0.04 / 0.03
     - 0.00 / 0.00
     - 1.59 / 0.58
   * - u_coef_even
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 78 / 78
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.33 / 0.33
     - 0.33 / 0.33
   * - u_coef_odd
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 79 / 78
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.33 / 0.33
     - 0.33 / 0.33
   * - spare cells
     - 32 / 32
     - 0 / 0
     - 0 / 0
     - 288 / 288
     - 0.19 / 0.19
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.19 / 0.19
   * - u_mixer
     - 206 / 206
     - 0 / 192
     - 0 / 4
     - 682 / 308
     - 0.70 / 0.14
     - 0.00 / 0.01
     - 0.01 / 0.01
     - 0.00 / 0.00
     - 0.72 / 0.16
   * - asrc_port other
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 5056 / 4794
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.15 / 0.15
     - 0.00 / 0.00
     - 0.15 / 0.15
   * - u_history
     - 1272 / 1272
     - 1056 / 1253
     - 4 / 7
     - 2404 / 2222
     - 0.79 / 0.12
     - 0.01 / 0.01
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.80 / 0.13
   * - u_ratio
     - 761 / 761
     - 512 / 740
     - 1 / 5
     - 2835 / 2584
     - 1.10 / 0.10
     - 0.00 / 0.01
     - 0.02 / 0.02
     - 0.00 / 0.00
     - 1.12 / 0.13
   * - u_hist0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 116 / 117
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.09 / 0.10
     - 0.10 / 0.10
   * - u_hist1
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 116 / 115
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.10 / 0.10
     - 0.10 / 0.10
   * - u_core_reset
     - 2 / 4
     - 0 / 0
     - 0 / 0
     - 2 / 4
     - 0.01 / 0.02
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.01 / 0.02
   * - u_stream_reset
     - 2 / 4
     - 0 / 0
     - 0 / 0
     - 2 / 4
     - 0.01 / 0.01
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.01 / 0.01
   * - u_bist
     - 30 / 30
     - 0 / 30
     - 0 / 1
     - 253 / 266
     - 0.15 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.15 / 0.01
   * - u_stream_clock
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 1 / 1
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - u_stamp
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 67 / 69
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - all
     - 4508 / 4512
     - 2001 / 4165
     - 11 / 62
     - 22971 / 21427
     - 11.36 / 3.94
     - 5.58 / 2.21
     - 0.95 / 0.93
     - 0.85 / 0.85
     - 18.75 / 7.93

The interpolator keeps the most power: its lane stages are busy for about 272 cycles of the
600 in a frame (design review P1), and its 55 free flip-flops hold the valid and tag
pipelines that drive the enables and the step counters. Of the partition's registers, the
time register (P2), the rate register and the synchronizers stay free. The clock tree falls
from 5.56 to 2.09 mW, since the leaves below a closed gate do not switch; it holds 879 cells
against 711, because each gate's branch gets buffers of its own.

Top by unit
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - gated
     - gates
     - cells
     - sequential mW
     - clock mW
     - combinational mW
     - macros mW
     - total mW
   * - partitions
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 4 / 4
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 75.00 / 31.73
     - 75.00 / 31.73
   * - clock tree
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 628 / 835
     - 0.00 / 0.00
     - 7.16 / 2.47
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 7.16 / 2.47
   * - u_timebase
     - 160 / 160
     - 0 / 0
     - 0 / 0
     - 221 / 221
     - 0.83 / 0.85
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.83 / 0.85
   * - u_regs
     - 2453 / 2457
     - 0 / 2350
     - 0 / 59
     - 6467 / 5544
     - 9.43 / 0.52
     - 0.00 / 0.06
     - 0.01 / 0.01
     - 0.00 / 0.00
     - 9.44 / 0.59
   * - spare cells
     - 56 / 56
     - 0 / 0
     - 0 / 0
     - 504 / 504
     - 0.34 / 0.28
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.34 / 0.28
   * - u_mbist
     - 133 / 134
     - 0 / 81
     - 0 / 5
     - 335 / 358
     - 0.66 / 0.26
     - 0.00 / 0.01
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.66 / 0.27
   * - u_capture
     - 1182 / 1183
     - 0 / 1160
     - 0 / 5
     - 2382 / 1228
     - 3.81 / 0.14
     - 0.00 / 0.01
     - 0.01 / 0.00
     - 0.00 / 0.00
     - 3.82 / 0.15
   * - asrc_top other
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 5720 / 5690
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.16 / 0.14
     - 0.00 / 0.00
     - 0.16 / 0.14
   * - u_core_reset_sync
     - 2 / 4
     - 0 / 0
     - 0 / 0
     - 2 / 4
     - 0.01 / 0.02
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.01 / 0.02
   * - u_axi_reset_sync
     - 2 / 4
     - 0 / 0
     - 0 / 0
     - 2 / 4
     - 0.00 / 0.01
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.01
   * - u_axi_clock_mux
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 1 / 1
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - all
     - 3988 / 3998
     - 0 / 3591
     - 0 / 69
     - 16266 / 14393
     - 15.08 / 2.09
     - 7.16 / 2.55
     - 0.18 / 0.16
     - 75.00 / 31.73
     - 97.41 / 36.53

The register file falls from 9.44 to 0.59 mW: its core-side copies load on a write commit
and for the synchronizer depth after a reset (P3), and its field registers on their write
decode; the response register stays free (P5). The capture and facing registers fall from
3.82 to 0.15 mW. The time base (0.85 mW) loads every cycle and stays free, and so do the 56
spare flip-flops (0.28 mW), which now make up a sixth of the top's sequential power. The
top's tree falls from 7.16 to 2.47 mW: of its 7.16 mW in release 1.4, 5.15 mW were leaf
buffers into flip-flops, most of which now sit below gates.

Not measured
------------

Power at the slow or fast corner, power in BIST or shift, and any workload other than the
testbench's ``workload`` run were not measured. The memories' figures rest on the kit's SRAM
views and are estimates.
