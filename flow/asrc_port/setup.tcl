# DESIGN
set design asrc_port
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# FLOORPLAN
set target_utilization 0.56
set aspect_ratio 1.5
# Room for the clock tree and timing repair, as a share of the scan netlist's cell area.
# The routed partition grew by 11% over it.
set growth_allowance 0.11
# Core width and height in um, frozen with the RTL. The routed cell area of 481,378 um2 and
# the macros' 350,628 um2 at 56% give 1,485,725 um2, which is 2073 sites by 395 rows at an
# aspect of 1.5.
set frozen_outline {995.04 1493.10}
# Margins of the core inside the die, x and y in um, on the site and row grid. They keep the
# rails and Metal5 straps off the die edge, so that the supply pins are only on TopMetal1.
set core_margin {3.84 3.78}
set site_name CoreSite

# MACROS
set west_masters {RM_IHPSG13_1P_256x48_c2_bm_bist}
set east_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set west_orientation R90
set east_orientation R270
set pin_edge_halo 30.0
set other_halo 10.0
# Each macro column stands an odd number of hundredths of a um below the core's north edge.
# The memories' read-data and bit-mask pins come in pairs 0.51 um apart, and the router
# leaves a Metal2 spacing fault between them where the lower pin starts 0.34 um (bit mask
# above) or 0.15 um (bit mask below) over a horizontal track. Flush with the edge, the lower
# pins share the parity in hundredths of those offsets, and an odd drop keeps every pair off.
set west_column_drop 0.07
set east_column_drop 0.03

# PINS
set pin_layers {Metal2 Metal4}
set south_pins {out_* stream_clk stream_rst_n}

# ROUTING
set signal_layers Metal1-Metal5
set route_adjustment 0.30
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# POWER GRID
set supply_nets {VDD VSS}
set rail_layer Metal1
set core_strap_layers {Metal5 TopMetal1}
set macro_strap_layer TopMetal1
set supply_pin_layer TopMetal1

# SCAN
set scan_chain_count 3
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
set place_density 0.60

# SPARE CELLS
# A grid of groups over the core for datapath changes, and two groups at each reset
# synchronizer for its test-mode exit, which needs two flip-flops there.
set spare_grid {4 3}
set spare_grid_clock core_clk
set spare_sites {
  core_reset {^u_core_reset\.} 2
  stream_reset {^u_stream_reset\.} 2
}

# CLOCK TREE
set cts_cluster_size 8
set cts_max_skew 0.150

# TIMING REPAIR
# Hold keeps 0.1 ns in hand for the memories' input pins.
set setup_margin 0.050
set hold_margin 0.100
