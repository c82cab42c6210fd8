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
# The north strip is sized for this cell density, low because the broadcast and the
# configuration buses run along it.
set strip_utilization 0.40
# Share of the strip's height, next to the partitions, that holds their facing registers.
set facing_share 0.45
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

# POWER GRID
set supply_nets {VDD VSS}
set rail_layer Metal1
set supply_pin_layer TopMetal2

# SCAN
set scan_chain_count 4
set scan_flop_map {sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage {\.stage1($|\$)}

# PLACEMENT
set place_density 0.55
