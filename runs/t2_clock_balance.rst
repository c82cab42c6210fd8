T2: one clock arrival across both levels
========================================

The top of run S2 clocked its facing registers 0.21 to 0.27 ns after the partitions' port
registers at the slow corner, where the plan asks for the same mean arrival. Flat timing put
two scan outputs short, the top carried 4,377 hold buffers, and 2,284 diodes sat at the
partitions' inputs. We rebuilt the top from synthesis with the changes below (flow at
commit cb631c8, partition unchanged from run S1) and measured it with the sign-off command's
slack, clocks, electrical and antenna checks and our own flat checks.

Causes
------

* The tree builder balances the top's registers against the partition views' latest
  internal arrival on placement estimates. Once routed, the top's long tree grew by about
  0.3 ns at the slow corner and the short branches to the partition pins by 0.14 ns.
* The router's own extraction put the facing registers at 2.09 to 2.13 ns at the slow
  corner where the sign-off extraction gives 2.27 to 2.31 ns, so nothing in the flow saw the
  offset. OpenROAD's extraction with the kit's rules gives the sign-off SPEF exactly (only
  the date differs), at 1.12, 1 and 0.88 times the nominal capacitance for the slow, typical
  and fast RC corners.
* Hold was repaired at the tree and on global routes, where the clock arrivals were 0.3 to
  0.5 ns off the routed ones (global routes put the facing registers at 3.06 ns against
  2.52 ns routed). Most of the 4,377 buffers answered skew that the routed tree did not
  have. The repair also kept adding delay at ends that already met its margin.
* The partition's abstract does give a gate area for each of its 573 inputs and a
  diffusion area for each of its 307 outputs, but on the pin layer (Metal4). The router's
  check then leaves out the top's wire on the layers below, which sign-off's check counts.
  Without the 2,284 diodes the router saw no fault where sign-off saw three, at ratios of
  204 to 298 on Metal3.

Fixes
-----

* The partition's views read the sign-off extraction of its DEF, one RC corner per session,
  and each writes the mean arrival of the 625 port registers that face the top (1.374 ns
  slow, 0.599 ns fast).
* A chain of one or two buffers delays each partition's clock pin. It is sized at the tree
  on estimates, and then in two ECO rounds on the routed layout's sign-off extraction, to
  the least offset over both corners. A third ECO round repairs setup and hold with no
  clock changing, at the ends under a 0.02 ns margin only.
* Hold is no longer repaired at the tree or on global routes.
* The abstract states each gate area without a layer, and the router's own repair places
  the diodes that the top needs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (commit 3705256)
     - T2 (flow at cb631c8)
   * - port registers less facing registers, slow, per partition (ns)
     - -0.205, -0.274, -0.273, -0.253
     - +0.002, +0.013, -0.015, +0.019
   * - same at the fast corner (ns)
     - -0.041, -0.109, -0.078, -0.063
     - +0.014, +0.011, -0.021, -0.009
   * - flat timing, worst register-to-output setup, func slow
     - -0.181 ns (``scan_out[3]``)
     - +0.092 ns (``scan_out[14]``)
   * - flat timing, worst hold, func fast
     - +0.012 ns (a history memory's data pin)
     - +0.012 ns (the same pin)
   * - top sign-off setup and hold
     - +0.201 ns, +0.094 ns
     - +0.297 ns, +0.017 ns
   * - hold buffers in the top's netlist
     - 4,377
     - 186
   * - antenna diodes at the top
     - 2,284 at the partitions' inputs, and the router's own
     - 5, all the router's
   * - sign-off antenna check at the top
     - pass
     - pass

The 186 hold buffers that remain fall in three classes:

* 134 on the upstream inputs (``up_sample``, ``up_timestamp``, ``up_mask``) into the capture
  registers. The inputs' zero hold budget counts from the mean clock arrival, and the
  capture registers are clocked after it.
* 39 on transfers from AXI registers into core registers in ``u_regs`` (``channel`` into
  ``cfg_gain``, ``rate_inc`` into ``cfg_rate_inc`` and the like). The AXI root matches the
  core tree at the slow corner and is 0.12 ns early at the fast one.
* 13 on scan shift paths from one flop's output to the next flop's scan input.

None is on a partition output any more, and none on a reset.

Worst flat paths
----------------

The five worst paths of each mode and corner, setup at slow and hold at both, from
``build/checks/flat_timing/worst_paths.txt`` of ``make flat-timing``:

.. code-block:: text

   func  slow setup reg2out    0.092 u_port3/gain[47]/Q -> scan_out[14]
   func  slow setup reg2out    0.126 u_port3/rate_inc[24]/Q -> scan_out[15]
   func  slow setup reg2out    0.220 u_port3/frame_sample[94]/Q -> scan_out[13]
   func  slow setup reg2reg    0.305 u_regs.rvalid_seen[2]/Q_N -> u_regs.response_data[6]/D
   func  slow setup reg2out    0.358 u_port2/frame_sample[94]/Q -> scan_out[10]
   func  slow hold  memory     0.164 u_port2/u_history.g_memory[1].request_data[3]/Q -> u_port2/u_hist1.u_mem/A_DIN[3]
   func  slow hold  memory     0.164 u_port0/u_history.g_memory[1].request_data[3]/Q -> u_port0/u_hist1.u_mem/A_DIN[3]
   func  slow hold  memory     0.164 u_port3/u_history.g_memory[1].request_data[3]/Q -> u_port3/u_hist1.u_mem/A_DIN[3]
   func  slow hold  memory     0.164 u_port1/u_history.g_memory[1].request_data[3]/Q -> u_port1/u_hist1.u_mem/A_DIN[3]
   func  slow hold  in2reg     0.165 up_sample[97] -> u_capture.capture_sample[97]/D
   func  fast hold  memory     0.012 u_port3/u_history.g_memory[1].request_data[3]/Q -> u_port3/u_hist1.u_mem/A_DIN[3]
   func  fast hold  memory     0.012 u_port2/u_history.g_memory[1].request_data[3]/Q -> u_port2/u_hist1.u_mem/A_DIN[3]
   func  fast hold  memory     0.012 u_port1/u_history.g_memory[1].request_data[3]/Q -> u_port1/u_hist1.u_mem/A_DIN[3]
   func  fast hold  memory     0.012 u_port0/u_history.g_memory[1].request_data[3]/Q -> u_port0/u_hist1.u_mem/A_DIN[3]
   func  fast hold  reg2reg    0.020 u_regs.channel[2][4][14]/Q_N -> u_regs.cfg_gain[206]/D
   bist  slow setup reg2out    0.092 u_port3/gain[47]/Q -> scan_out[14]
   bist  slow setup reg2out    0.126 u_port3/rate_inc[24]/Q -> scan_out[15]
   bist  slow setup reg2out    0.220 u_port3/frame_sample[94]/Q -> scan_out[13]
   bist  slow setup reg2reg    0.305 u_regs.rvalid_seen[2]/Q_N -> u_regs.response_data[6]/D
   bist  slow setup reg2out    0.358 u_port2/frame_sample[94]/Q -> scan_out[10]
   bist  slow hold  memory     0.164 u_port2/u_history.g_memory[1].request_data[3]/Q -> u_port2/u_hist1.u_mem/A_DIN[3]
   bist  slow hold  memory     0.164 u_port0/u_history.g_memory[1].request_data[3]/Q -> u_port0/u_hist1.u_mem/A_DIN[3]
   bist  slow hold  memory     0.164 u_port3/u_history.g_memory[1].request_data[3]/Q -> u_port3/u_hist1.u_mem/A_DIN[3]
   bist  slow hold  memory     0.164 u_port1/u_history.g_memory[1].request_data[3]/Q -> u_port1/u_hist1.u_mem/A_DIN[3]
   bist  slow hold  in2reg     0.165 up_sample[97] -> u_capture.capture_sample[97]/D
   bist  fast hold  memory     0.012 u_port3/u_history.g_memory[1].request_data[3]/Q -> u_port3/u_hist1.u_mem/A_DIN[3]
   bist  fast hold  memory     0.012 u_port2/u_history.g_memory[1].request_data[3]/Q -> u_port2/u_hist1.u_mem/A_DIN[3]
   bist  fast hold  memory     0.012 u_port1/u_history.g_memory[1].request_data[3]/Q -> u_port1/u_hist1.u_mem/A_DIN[3]
   bist  fast hold  memory     0.012 u_port0/u_history.g_memory[1].request_data[3]/Q -> u_port0/u_hist1.u_mem/A_DIN[3]
   bist  fast hold  reg2reg    0.020 u_regs.channel[2][4][14]/Q_N -> u_regs.cfg_gain[206]/D
   shift slow setup reg2reg   24.654 u_regs.address[8]/Q -> u_regs.s_axi_rdata[19]/D
   shift slow setup reg2reg   24.901 u_regs.address[8]/Q -> u_regs.s_axi_rdata[7]/D
   shift slow setup reg2reg   25.016 u_regs.address[8]/Q -> u_regs.s_axi_rdata[10]/D
   shift slow setup reg2reg   25.104 u_regs.address[8]/Q -> u_regs.s_axi_rdata[8]/D
   shift slow setup reg2reg   25.139 u_regs.address[8]/Q -> u_regs.s_axi_rdata[15]/D
   shift slow hold  in2reg     0.160 up_sample[97] -> u_capture.capture_sample[97]/D
   shift slow hold  memory     0.164 u_port2/u_history.g_memory[1].request_data[3]/Q -> u_port2/u_hist1.u_mem/A_DIN[3]
   shift slow hold  memory     0.164 u_port0/u_history.g_memory[1].request_data[3]/Q -> u_port0/u_hist1.u_mem/A_DIN[3]
   shift slow hold  memory     0.164 u_port3/u_history.g_memory[1].request_data[3]/Q -> u_port3/u_hist1.u_mem/A_DIN[3]
   shift slow hold  memory     0.164 u_port1/u_history.g_memory[1].request_data[3]/Q -> u_port1/u_hist1.u_mem/A_DIN[3]
   shift fast hold  memory     0.012 u_port3/u_history.g_memory[1].request_data[3]/Q -> u_port3/u_hist1.u_mem/A_DIN[3]
   shift fast hold  memory     0.012 u_port2/u_history.g_memory[1].request_data[3]/Q -> u_port2/u_hist1.u_mem/A_DIN[3]
   shift fast hold  memory     0.012 u_port1/u_history.g_memory[1].request_data[3]/Q -> u_port1/u_hist1.u_mem/A_DIN[3]
   shift fast hold  memory     0.012 u_port0/u_history.g_memory[1].request_data[3]/Q -> u_port0/u_hist1.u_mem/A_DIN[3]
   shift fast hold  in2reg     0.025 s_axi_wdata[31] -> u_regs.write_data[31]/D

The register-to-output setup paths are the scan outputs of ``u_port3``, the partition
furthest from the test pins on the west edge. The worst hold in every mode is inside the
partitions, from a history memory's request register to its data pin, as in run S1.

Runs that failed on the way
---------------------------

* ``signoff run --release --record`` on the top stopped at once with SIGNOFF ERROR: a
  release compares the record and cannot write it. The record is written by a whole run of
  its own, and the release run follows.
* The first whole run with ``--record`` on this layout failed the antenna check on three
  partition inputs (ratios 204, 255 and 298 on Metal3) that the router's check had passed.
  The abstract now states its gate areas for every layer (last item of Fixes).
* The next one stopped in LVS: the top's run matches the partition's GDS with the
  partition's own run by its hash, and a GDS merged again from the same DEF carried new time
  stamps. The merge now writes none, and two merges give the same bytes.
* Hold repair in the same session as a clock chain change took 1,475 and then 1,135 buffers
  for ends that had 0.1 ns of slack once routed. Hold now has an ECO round of its own, and
  the repair stops at ends that meet its margin (153 buffers in that round).
* One ECO round left ``u_port2``'s port registers 0.107 ns late in flat timing, because the
  nets that a chain changes have no parasitics until extracted again. A second round on
  the new extraction brought it to -0.015 ns.

Not checked here
----------------

* The kit's stricter antenna deck was not run on the top's GDS. Sign-off's antenna check
  and the router's own both pass.
* The AXI root stays 0.12 ns early at the fast corner, which costs the 39 hold buffers.
