X1: what crosses the top's north strip in release 1.0
=====================================================

Release 1.0 (commit f6d4262, run R3) gives the top a north strip 408.24 um tall, sized for
22% cell density because global routing overflowed at 223 um. To see which wires set that
height, we counted the routed nets of release 1.0's top DEF that cross vertical cut lines
through the strip: one in the middle of each channel between partitions (the middle one is
also the die's centre line). A net counts at a cut when one of its routed segments above
the partitions' north edge (y = 1530.90 um) runs across it. Each net is classed by the
registers and ports that drive it, traced back through buffers, inverters, delay cells and
other gates. A net whose loads beyond the cut are only scan data inputs is a scan stitch.

The count was made with ``scripts/cross_section.py`` on the release 1.0 build of
``build/asrc_top/final.def`` (partition height 1500.66 um).

.. list-table:: Nets across each cut, release 1.0
   :header-rows: 1

   * - Class
     - Channel 0|1 (x = 1048.08 um)
     - Centre, channel 1|2 (x = 2081.04 um)
     - Channel 2|3 (x = 3114.00 um)
   * - configuration (each port's registers)
     - 237
     - 270
     - 237
   * - broadcast
     - 235
     - 240
     - 233
   * - scan stitches
     - 189
     - 94
     - 206
   * - register write path (address, data, strobes, decoded enables)
     - 43
     - 240
     - 41
   * - returns (status, N/CTS, coefficient read data, BIST fail bits)
     - 63
     - 74
     - 61
   * - time base
     - 32
     - 32
     - 41
   * - BIST bus
     - 17
     - 15
     - 13
   * - register file, other
     - 1
     - 30
     - 0
   * - clocks
     - 7
     - 17
     - 7
   * - resets, test and upstream pins, not classed
     - 11
     - 18
     - 15
   * - total
     - 835
     - 1030
     - 854

What crosses once per partition
-------------------------------

* Configuration. The register file kept every port's registers (rate, N, latency and eight
  channel words, 236 bits, and the enable) in one module, and the placer put each port's
  AXI-domain copy either near the decoder or near the facing registers. Either way 237 nets
  of that port, its configuration or its read-back, ran along the strip. Every cut carries
  about one port's worth, and the centre carries some of a second.
* Register write path. Each port's write enables and the merged write words were decoded
  once per port, and the buffer trees of the write data branched per port, so the centre
  saw 240 nets where the bus itself is 50 bits wide.
* Returns. Each port's status, N/CTS and coefficient read data came back to the decoder on
  wires of their own: 20 bits of CTS, 32 bits of read data and a valid, three status bits
  and five BIST fail bits per port.
* Scan stitches. The top's four chains ran south and north through half-bands about 520 um
  wide, sorted only by height, so consecutive flops were up to 520 um apart and most cuts
  inside a band were crossed by about half of its stitches.

The broadcast and the time base already cross once: one net per bit runs from the capture
register and the counter to the four sets of facing registers. The BIST bus also crosses
once, because its facing registers share their inputs.

What was not counted
--------------------

Nets are counted at three cuts only. A net that crosses a cut twice counts once. The class
of a gate's output goes by the majority of the registers behind it, up to eight levels back,
so a few nets of mixed logic may be in a neighbouring class. Power and ground are left out.
