# DESIGN
set design asrc_top
# The top holds no SRAM of its own. Its partitions come in as abstracts with their timing views.
set macro_masters {}
set block_master asrc_port
set block_views $::env(PORT_VIEWS)
set block_corner slow

# FLOORPLAN
# Room for the clock tree and timing repair, as a share of the scan netlist's cell area.
set growth_allowance 0.15
# The north strip is sized for this cell density, which makes it 219.24 um tall, the most that
# the die-area goal leaves. Each partition's registers stand in its slice above it, so that
# only the shared buses run along the strip, and about 620 nets cross its centre over some
# 1,040 Metal3 and Metal5 tracks.
set strip_utilization 0.41
# The north strip's height in um, frozen with the outline of release 1.4 that the integration
# notes hand off. Clock gating took some 2,100 enable muxes out of the strip, which would
# otherwise shrink it by two rows.
set frozen_strip_height 219.24
# Cell density of the region above each partition that holds its facing registers and its
# slice of the register file.
set slice_utilization 0.62
# The regions reach this far beyond the partition's outermost north pins.
set region_margin 40.0
set slice_pattern {^u_regs\.g_port\\?\[([0-3])\\?\]\.u_slice\.}
set channel_width 30.0
set south_strip 30.0
set side_margin 30.0
# Margins of the core inside the die, x and y in um, on the site and row grid.
set core_margin {3.84 3.78}
set site_name CoreSite

# PINS
set north_centre_pins {core_clk core_rst_n axi_clk axi_rst_n up_*}
set north_west_pins {s_axi_*}
set west_pins {scan_* test_mode bist_*}
set pin_layers {Metal2 Metal4}
set west_pin_layer Metal3
# Share of the north edge, about its centre, for the clock, reset and upstream pins, and the
# share west of it for the AXI pins.
set centre_pin_share 0.15
set axi_pin_share 0.15

# ROUTING
set signal_layers Metal1-TopMetal1
set partition_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
# Global routing gets every track. With the partitions closed to the top's wires, it left
# three gcell edges over capacity at 0.05, along the partitions' north pin rows, and the
# detailed router has closed this strip without violations at every setting tried.
set route_adjustment 0.00
set antenna_diode sg13g2_antennanp
set antenna_margin 10
# First round of the routed antenna repair that puts diodes beside partition pins. From round
# 1 only the nets that the repair itself left get one (2 in release 1.5), and from round 0
# every partition pin that the first check fails (7).
set block_pin_diode_round 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# POWER GRID
set supply_nets {VDD VSS}
set rail_layer Metal1
set supply_pin_layer TopMetal2

# SPARE CELLS
# The strip of the top's logic, in dbu: the core above the partitions.
proc logic_strip {block} {
  set core [$block getCoreArea]
  set south [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMax] : [continue]}
  }]]
  list [$core xMin] $south [$core xMax] [$core yMax]
}
# Port buffers stand in the pin strip south of the partitions.
set pin_strips {south}
# A grid of groups over the north strip, two groups at each reset synchronizer for its
# test-mode exit, and two at each partition's register file slice for a field change.
set spare_grid {8 2}
set spare_grid_clock core_clk
set spare_sites {
  core_reset {^u_core_reset_sync\.} 2
  axi_reset {^u_axi_reset_sync\.} 2
  slice0 {^u_regs\.g_port\\?\[0\\?\]\.u_slice\.} 2
  slice1 {^u_regs\.g_port\\?\[1\\?\]\.u_slice\.} 2
  slice2 {^u_regs\.g_port\\?\[2\\?\]\.u_slice\.} 2
  slice3 {^u_regs\.g_port\\?\[3\\?\]\.u_slice\.} 2
}

# SCAN
set scan_chain_count 4
# Chains run through columns of this width, so that they cross the strip's cuts only once.
set scan_column_width 40.0
set scan_flop_map {sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_end_clock core_clk
set sync_first_stage {\.stage1($|\$)}
# The test-mode exit flip-flops are cleared while test_mode is 1, so they would cut a chain in
# shift. They stay plain flip-flops, off the chains.
set scan_unswapped {*.exit_stage1* *.exit_stage2*}

# PLACEMENT
set place_density 0.55
set place_options {}
# Reset nets that get a buffer for each cluster of their registers ahead of repair: the least
# count of reset pins, the pins per cluster and the buffer.
set reset_trunks {}

# CLOCK TREE
set cts_cluster_size 8
set cts_max_skew 0.150
# The partitions' trees are built of buf_4 and buf_8. With the weaker buf_2 leaves that the
# builder chose here, the facing registers' arrival grew 2.43 times from fast to slow, against
# 2.29 for the partitions' port registers, so no partition clock delay met both corners.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Buffers that delay each partition's clock pin to its facing registers' arrival. The stage
# at the pin is the strongest buffer: the views take the partition's latency at a sharp
# edge, and with a buf_8 there the port registers came 0.06 ns later than estimated.
set clock_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_delay_pin_cells {sg13g2_buf_16}
set clock_delay_stages 4
# Sizes of the chain's stages are chosen one stage at a time (greedy), or from every choice
# (all).
set clock_delay_search greedy

# TIMING REPAIR
set setup_margin 0.050
# Hold is repaired once, on the routed layout's sign-off extraction, and its margin only
# covers the wires of the nets that the repair itself adds.
set hold_margin 0.020
# Hold margin of the last round, in the shift mode's constraints.
set shift_hold_margin 0.005
# Setup margin of the repair on extracted wires, for the slow corner's extra capacitance. The
# scan paths that cross the 4 mm strip read 0.5 ns worse at sign-off than on nominal wires.
set routed_setup_margin 0.600
# Slew and load keep a fifth of their limits in hand, because the extracted wires load the
# long strip nets more than the estimates do.
set slew_margin 20
set cap_margin 20
