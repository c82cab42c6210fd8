# The derivative takes the row layout's settings and changes its outline, pins, power grid,
# regions and spare area.
source flow/asrc_top/setup.tcl
set level asrc_top_2x2

# FLOORPLAN
# Two columns of two partitions. The south row stands as placed, the north row is mirrored
# about the x axis, so that both rows' north pins face the strip between them, which holds
# every cell of the top. Ports 0 and 1 leave by the south pin strip, ports 2 and 3 by the
# north one.
set columns 2
set north_orientation MX
# The die-area goal over 2096.16 um leaves the strip at most 111 rows (419.58 um), which is
# also what its cells take at strip_utilization.
set strip_rows_limit 111
set frozen_strip_height ""
set north_strip 30.0

# PINS
# Every pin but the ports' is on the west edge beside the strip, on the horizontal layers.
set west_pins {core_clk core_rst_n axi_clk axi_rst_n up_* s_axi_* scan_* test_mode bist_*}
set west_pin_layers {Metal3 Metal5}
set pin_list doc/pins/asrc_top_2x2.csv

# SHARED LOGIC
# The capture register and the register file's decoder stand next to their west-edge pins, so
# that the pin nets do not cross the west column. The reset synchronizers, the time base and
# the BIST controller stand between the columns, at equal distance from the four partitions.
# With the synchronizers by the west pins, the core reset reached its far flops through 50
# buffers and missed recovery by 2.8 ns. The cells of the slices and the facing registers
# keep their own regions.
set shared_logic {
  west_logic west {{^u_capture\.} {^u_regs\.}}
  centre_logic centre {{^u_core_reset_sync\.} {^u_axi_reset_sync\.} {^u_timebase\.} {^u_mbist\.}}
}

# PLACEMENT
# The strip's west end carries every pin net and the buses that leave the west logic. With
# placement for timing alone, detailed routing left 520 shorts and spacing faults there, in
# 300 x 150 um beside the west logic, where global routing had found 130% of what detailed
# routing can fill.
set place_options {-routability_driven}
# The core reset reaches some 3,900 registers over both rows and the west end. Buffered by
# repair alone it reached the capture register through 65 buffers in a chain, and recovery
# missed by 2.4 ns once the wires were extracted. A trunk for each 200 registers still left
# repair a net of 200 loads, which it once buffered as a chain of 39 along the west logic's
# edge (recovery -0.46 ns), so a branch buffer for each 16 registers follows.
set reset_trunks {400 200 sg13g2_buf_16 100 16 sg13g2_buf_8}

# CLOCK TREE
# Chosen one stage at a time, the chain at u_port2 left its port registers 0.056 ns after the
# facing registers at the fast corner and 0.003 ns after them at the slow one, where a step
# between the two was wanted.
set clock_delay_search all

# TIMING REPAIR
# Sign-off found 0.025 ns less hold in shift at an AXI register than the shift round's
# estimate, on a path from a west-edge AXI pin into the west logic.
set shift_hold_margin 0.040

# ROUTING
# Every partition-pin net that the first routed antenna check fails gets its diode at once.
set block_pin_diode_round 0

# POWER GRID
# The TopMetal2 pairs are spaced so that one pair lies in each pin strip.
set supply_pair_pitch 50.40

# SPARE CELLS
# The strip of the top's logic, in dbu: the core between the two rows of partitions.
proc logic_strip {block} {
  set core [$block getCoreArea]
  set tops {}
  set bottoms {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend tops [[$inst getBBox] yMax]
    lappend bottoms [[$inst getBBox] yMin]
  }
  list [$core xMin] [tcl::mathfunc::min {*}$tops] [$core xMax] [tcl::mathfunc::max {*}$bottoms]
}
set pin_strips {south north}
set spare_grid {8 2}
