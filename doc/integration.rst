Integration notes
=================

``asrc_top`` is handed to chip integration as a hard block with its own power grid on
TopMetal2, signals up to TopMetal1, and every pin on its north, south and west edges. This
note lists what is handed over, how each view is built, and what the integrator must
provide around the block.

Views
-----

Every view is rebuilt from the repository by make. Nothing below is committed except the
pin order, which is generated from the routed layouts.

.. list-table::
   :header-rows: 1

   * - View
     - Partition ``asrc_port``
     - Top ``asrc_top``
   * - GDS
     - ``make gds-port``, ``build/asrc_port/final.gds``
     - ``make gds-top``, ``build/asrc_top/final.gds``
   * - LEF abstract, Liberty per corner, port stub
     - ``make views-port``, ``build/asrc_port/views/``
     - ``make views-top``, ``build/asrc_top/views/``
   * - netlist
     - ``build/asrc_port/final.v``
     - ``build/asrc_top/final.v``
   * - SPEF
     - ``build/asrc_port/views/asrc_port.spef``
     - ``build/asrc_top/views/asrc_top.spef``
   * - constraints
     - ``constraints/asrc_port.sdc``
     - ``constraints/asrc_top.sdc``
   * - pin order
     - ``doc/pins/asrc_port.csv``
     - ``doc/pins/asrc_top.csv``

Each Liberty view is written in a session of its own, with only that corner loaded, from
the constraints without the driving cells that name the slow library. With several corners
loaded the fast view would take the slow clock-to-output and hide hold misses above the
block. The SPEF written with the views holds the extraction rules' nominal values at every
corner, so a flat run at the slow or fast corner should take the sign-off run's scaled
parasitics instead (``build/signoff/<level>/parasitics/``).

The memories' views are the kit's. Figures that rest on them (the read time of the
coefficient memories, hold at the memory pins, the memories' power) are estimates.

Clocks and budgets
------------------

The integrator provides ``core_clk`` at 115.2 MHz and ``axi_clk`` at exactly half of it
with rising edges aligned. The block's timing assumes that alignment: transfers between the
two clocks are fully timed and have no synchronizer. The four stream clocks are independent
and may stop while a port's sink is unplugged, as long as the port's stream reset is held.

The block's port budgets are the specification's, counted from the mean clock arrival at
the block's registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``up_*``
     - ``core_clk``
     - 3.9 ns
     - 3.9 ns
   * - ``portN_*``
     - ``core_clk``
     - 4.3 ns
     - 4.3 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 6.9 ns
     - 6.9 ns
   * - test pins and the rest
     - ``core_clk``
     - 3.0 ns
     - 3.0 ns

Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded by 20 fF. The
resets are asynchronous inputs bounded by 8.68 ns.

Inside the block the partition's north interfaces take 45% of the period both ways, and its
south interfaces 4.6 ns, as the floorplan note derives. These budgets hold in all four
positions, because every facing register at the top sits directly above its partition.

Power
-----

The top's TopMetal2 straps are its supply pins (VDD, VSS). The memories' array supply is
joined to VDD inside the partition. The static IR drop was measured with the block fed over
all of its TopMetal2 straps, so the chip grid must reach every strap; the block uses half of
the 3% per rail, and the other half belongs to the partition.

Test
----

There are sixteen scan chains, shifted at 25 MHz with ``test_mode`` and ``scan_en`` high.
Chains 0 to 3 belong to the top and chains ``4 + 3N`` to ``6 + 3N`` to partition N.
``test_mode`` switches the AXI and stream domains onto ``core_clk`` and passes every reset
pin straight to its domain, so the tester holds all resets inactive during shift.

Memory BIST starts on a rising edge of ``bist_start`` while every port is disabled and
idle, and ends with ``bist_done`` high and ``bist_fail`` giving the result. The flag of each
macro is in the ``BIST_FAIL`` register, described with the other registers in the interface
specification. A run takes about 5,200 core cycles and leaves every memory at 0, so the
coefficients must be loaded again afterwards.

What was run
------------

The run records say what was run on which commit, and ``signoff/pending`` lists every check
that is not passing with its figure.
