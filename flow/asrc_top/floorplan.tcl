source flow/asrc_top/setup.tcl
source flow/asrc_top/read.tcl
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
# The instances of the partition in port order, which their names follow.
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $block_master ? [$inst getName] : [continue]}
}]]
puts "PARTITIONS $partitions"
if {[llength $partitions] != 4} {
  error "expected four instances of $block_master, found [llength $partitions]"
}
set block_lef [$db findMaster $block_master]
set block_width [expr {[$block_lef getWidth] / double($dbu)}]
set block_height [expr {[$block_lef getHeight] / double($dbu)}]

# NORTH STRIP
# The strip holds every cell of the top at strip_utilization once the flops are scan flops
# and the tree and repairs have grown the logic by the allowance.
set cell_area 0.0
set flop_count 0
set flop_master [lindex $scan_flop_map 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $flop_master} { incr flop_count }
}
set scan_master [$db findMaster [lindex $scan_flop_map 1]]
set plain_master [$db findMaster $flop_master]
set scan_growth [expr {$flop_count * ([$scan_master getWidth] * [$scan_master getHeight]
  - [$plain_master getWidth] * [$plain_master getHeight]) / double($dbu * $dbu)}]
set grown_area [expr {(1.0 + $growth_allowance) * ($cell_area + $scan_growth)}]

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
set die_height [expr {$south + $block_height + $strip_height + $margin_y}]

puts "OUTLINE partition            [format %.2f $block_width] x [format %.2f $block_height] um"
puts "OUTLINE synthesized cells    [format %10.0f $cell_area] um2"
puts "OUTLINE scan flops           [format %10.0f $scan_growth] um2 ($flop_count flops)"
puts "OUTLINE cells with allowance [format %10.0f $grown_area] um2 (x [expr {1.0 + $growth_allowance}])"
puts "OUTLINE north strip          [format %.2f $strip_width] x [format %.2f $strip_height] um at [format %.0f [expr {100 * $strip_utilization}]]%"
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

# PINS
source flow/asrc_top/pins.tcl

# SCAN FLOPS
swap_scan_flops $scan_flop_map $scan_enable_port

# FACING REGISTERS
# The flops that feed a partition's inputs or take its outputs are kept in a region in the
# lower part of the strip, directly above their partition, so that every partition sees the
# same short wires to the top. The rest of the strip takes the shared logic.
set region_top [expr {$band_top + round($row_height * round($facing_share * $strip_height / $row_height) * $dbu)}]
foreach name $partitions {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block facing_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $band_top [$box xMax] $region_top
  set facing {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {$flop eq $inst || [[$flop getMaster] getName] ne [lindex $scan_flop_map 1]} continue
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D")} {
        dict set facing [$flop getName] $flop
      }
    }
  }
  dict for {flop_name flop} $facing { $region addInst $flop }
  puts "FACING $name: [dict size $facing] flops in [format %.2f [microns [$box xMin]]]-[format %.2f [microns [$box xMax]]] x [format %.2f [microns $band_top]]-[format %.2f [microns $region_top]] um"
}

# POWER GRID
source flow/asrc_top/pdn.tcl

# CHECKS
check_sdc_matches
check_macros
check_supplies $supply_nets -floorplanning

write_db $::env(RESULTS)/1_floorplan.odb
