source $::env(SETUP)
source flow/asrc_top/read.tcl
source flow/asrc_top/partitions.tcl
source flow/common/checks.tcl
source flow/common/scan_insert.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source flow/common/parasitics.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
proc microns {value} { expr {$value / double($::dbu)} }

# PARTITIONS
set partitions [partition_instances $block $block_master]
set block_lef [$db findMaster $block_master]
set block_width [expr {[$block_lef getWidth] / double($dbu)}]
set block_height [expr {[$block_lef getHeight] / double($dbu)}]

# NORTH STRIP
# The strip holds every cell of the top at strip_utilization.
set grown_area [grown_cell_area $block]

foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Channels and margins are whole sites wide and whole rows tall, so that the partitions'
# pins stay on the top's routing grid.
lassign $core_margin margin_x margin_y
set channel [expr {$site_width * ceil($channel_width / $site_width)}]
set side [expr {$site_width * ceil($side_margin / $site_width)}]
set south [expr {$row_height * ceil($south_strip / $row_height)}]
set die_width [expr {2 * $side + 4 * $block_width + 3 * $channel}]
set strip_width [expr {$die_width - 2 * $margin_x}]
set strip_height [expr {$row_height * ceil($grown_area / ($strip_utilization * $strip_width) / $row_height)}]
if {$frozen_strip_height ne ""} {
  puts "OUTLINE strip by cell area   [format %.2f $strip_height] um at [format %.0f [expr {100 * $strip_utilization}]]%"
  set strip_height $frozen_strip_height
}
set die_height [expr {$south + $block_height + $strip_height + $margin_y}]

puts "OUTLINE partition            [format %.2f $block_width] x [format %.2f $block_height] um"
puts "OUTLINE north strip          [format %.2f $strip_width] x [format %.2f $strip_height] um at [format %.0f [expr {100 * $grown_area / ($strip_width * $strip_height)}]]%"
puts "OUTLINE channels             [format %.2f $channel] um, side margins [format %.2f $side] um, south strip [format %.2f $south] um"
puts "OUTLINE die                  [format %.2f $die_width] x [format %.2f $die_height] um"

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

# PARTITIONS IN A ROW
# West to east in port order, each with its pins north and south, on the south strip.
set x $side
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $south] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $block_width + $channel}]
}

# KEEP-OUTS
# No top cell goes into the band of the partitions, so the channels and the margins beside
# the partitions stay free for routing. Its rows go too, because a rail there would reach
# no strap.
set band_bottom [[[$block findInst [lindex $partitions 0]] getBBox] yMin]
set band_top [[[$block findInst [lindex $partitions 0]] getBBox] yMax]
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] $band_bottom [$core xMax] $band_top
cut_rows -halo_width_x $channel

# The south strip takes only the port buffers. The placer spread shared logic of the north
# strip there, 1.5 mm from its loads, so a soft blockage keeps it out of global placement.
set south_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_bottom]
$south_blockage setSoft

# PINS
source flow/asrc_top/pins.tcl

# SCAN FLOPS
swap_scan_flops $scan_flop_map $scan_enable_port $scan_unswapped

# PARTITION SLICES
# Each partition's share of the top is kept directly above it in two regions: next to the
# partition the flops that feed its inputs or take its outputs, and above them the gates that
# feed only those flops and the partition's slice of the register file. Every partition then
# sees the same short wires to the top, and the shared logic takes the rest of the strip. The
# placer keeps other cells out of a region, so gates left outside pile up along its edge.
partition_shares $block $partitions facing slices
set span [region_span $block_lef]
lassign $span pin_west gap_west gap_east pin_east
set region_width [expr {($pin_east - $pin_west) / double($dbu)}]
set facing_top [expr {$band_top + round([region_height $facing $region_width] * $dbu)}]
set slice_top [expr {$facing_top + round([region_height $slices $region_width] * $dbu)}]
puts "OUTLINE regions              [format %.2f [microns $pin_west]] to [format %.2f [microns $pin_east]] um of each partition, over its north pins"
foreach name $partitions {
  share_region $block facing $name $span $band_top $facing_top [dict get $facing $name]
  share_region $block slice $name $span $facing_top $slice_top [dict get $slices $name]
}

# POWER GRID
source flow/asrc_top/pdn.tcl

# CHECKS
check_sdc_matches
check_macros
check_supplies $supply_nets -floorplanning

write_db $::env(RESULTS)/1_floorplan.odb
