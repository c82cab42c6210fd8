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
set growth_allowance 0.15
# Core width and height in um once the outline is frozen; empty derives them from the netlist.
set frozen_outline {}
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

# PINS
set pin_layers {Metal2 Metal4}
set south_pins {out_* stream_clk stream_rst_n}

# ROUTING
set signal_layers Metal1-Metal5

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
set sync_first_stage {\.stage1($|\$)}

# PLACEMENT
set place_density 0.60
