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
if {$frozen_strip_height ne ""} {
  puts "OUTLINE strip by cell area   [format %.2f $strip_height] um at [format %.0f [expr {100 * $strip_utilization}]]%"
  set strip_height $frozen_strip_height
}
set die_height [expr {$south + $block_height + $strip_height + $margin_y}]

puts "OUTLINE partition            [format %.2f $block_width] x [format %.2f $block_height] um"
puts "OUTLINE synthesized cells    [format %10.0f $cell_area] um2"
puts "OUTLINE scan flops           [format %10.0f $scan_growth] um2 ($flop_count flops)"
puts "OUTLINE cells with allowance [format %10.0f $grown_area] um2 (x [expr {1.0 + $growth_allowance}])"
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
set scan_master [lindex $scan_flop_map 1]
set facing {}
set slices {}
foreach name $partitions port {0 1 2 3} {
  set inst [$block findInst $name]
  set flops {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {$flop eq $inst || [[$flop getMaster] getName] ne $scan_master} continue
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D")} {
        dict set flops [$flop getName] $flop
      }
    }
  }

  # gates whose every load is one of these flops
  set cells {}
  dict for {flop_name flop} $flops {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      if {[[$gate getMaster] getName] eq $scan_master || [[$gate getMaster] isBlock]} continue
      set others [lmap load [$net getITerms] {
        expr {[$load isInputSignal] && ![dict exists $flops [[$load getInst] getName]] ? $load : [continue]}
      }]
      if {![llength $others]} { dict set cells [$gate getName] $gate }
    }
  }
  set gates [dict size $cells]

  foreach cell [$block getInsts] {
    if {[regexp $slice_pattern [$cell getName] -> index] && $index == $port && ![dict exists $flops [$cell getName]]} {
      dict set cells [$cell getName] $cell
    }
  }
  if {[dict size $cells] == $gates} { error "no register file slice found for $name" }
  dict set facing $name $flops
  dict set slices $name $cells
  puts "SLICE $name: [dict size $flops] facing flops, $gates gates that feed only them, [expr {[dict size $cells] - $gates}] other cells of its register file slice"
}

# Each region is as tall as the largest share needs at slice_utilization, with the allowance
# for the tree and repairs.
proc region_height {shares width} {
  set largest 0.0
  dict for {name cells} $shares {
    set area 0.0
    dict for {cell_name cell} $cells {
      set master [$cell getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
    set largest [expr {max($largest, $area)}]
  }
  set height [expr {(1.0 + $::growth_allowance) * $largest / ($::slice_utilization * $width)}]
  puts "OUTLINE region cells         [format %10.0f $largest] um2 at most, [format %.2f $height] um at [format %.0f [expr {100 * $::slice_utilization}]]%"
  expr {$::row_height * ceil($height / $::row_height)}
}
# The regions span the partition's north pins and a margin, which leaves the strip over the
# channels to the shared logic and to the wires that pass the partitions.
set pin_west 1e9
set pin_east -1e9
set master_box [$block_lef getPlacementBoundary]
foreach mterm [$block_lef getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    set pin_box [$mpin getBBox]
    if {[$pin_box yMax] < [$master_box yMax]} continue
    set pin_west [expr {min($pin_west, [$pin_box xMin])}]
    set pin_east [expr {max($pin_east, [$pin_box xMax])}]
  }
}
set margin [expr {round($region_margin / $site_width) * round($site_width * $dbu)}]
set pin_west [expr {max(0, $pin_west - $margin)}]
set pin_east [expr {min([$block_lef getWidth], $pin_east + $margin)}]
set region_width [expr {($pin_east - $pin_west) / double($dbu)}]
set facing_top [expr {$band_top + round([region_height $facing $region_width] * $dbu)}]
set slice_top [expr {$facing_top + round([region_height $slices $region_width] * $dbu)}]
puts "OUTLINE regions              [format %.2f [microns $pin_west]] to [format %.2f [microns $pin_east]] um of each partition, over its north pins"
# Both regions leave a gap over the partition's clock pin, so that the tree's last buffer and
# the partition's clock delay stand right above the pin. Routed round a region from its side,
# that wire ran 340 to 470 um, and it made the partition clock 0.05 to 0.07 ns later at the fast
# corner for the same arrival at the slow one.
set clock_box [[lindex [[$block_lef findMTerm core_clk] getMPins] 0] getBBox]
set site_step [expr {round($site_width * $dbu)}]
set gap_west [expr {$site_step * (([$clock_box xCenter] - $margin / 2) / $site_step)}]
set gap_east [expr {$gap_west + $margin}]
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  foreach {kind bottom top cells} [list facing $band_top $facing_top $facing slice $facing_top $slice_top $slices] {
    set region [odb::dbRegion_create $block ${kind}_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$box xMin] + $pin_west}] $bottom [expr {[$box xMin] + $gap_west}] $top
    odb::dbBox_create $region [expr {[$box xMin] + $gap_east}] $bottom [expr {[$box xMin] + $pin_east}] $top
    dict for {cell_name cell} [dict get $cells $name] { $region addInst $cell }
    puts "[string toupper $kind] $name: [dict size [dict get $cells $name]] cells in\
      [format %.2f [microns [expr {[$box xMin] + $pin_west}]]]-[format %.2f [microns [expr {[$box xMin] + $pin_east}]]] x\
      [format %.2f [microns $bottom]]-[format %.2f [microns $top]] um"
  }
}

# POWER GRID
source flow/asrc_top/pdn.tcl

# CHECKS
check_sdc_matches
check_macros
check_supplies $supply_nets -floorplanning

write_db $::env(RESULTS)/1_floorplan.odb
