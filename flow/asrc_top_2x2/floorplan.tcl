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
set grown_area [grown_cell_area $block]

foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# OUTLINE
# Two columns with a channel between them and the strip between the rows. Channels and
# margins are whole sites wide and whole rows tall, so that the partitions' pins stay on the
# top's routing grid.
lassign $core_margin margin_x margin_y
set channel [expr {$site_width * ceil($channel_width / $site_width)}]
set side [expr {$site_width * ceil($side_margin / $site_width)}]
set south [expr {$row_height * ceil($south_strip / $row_height)}]
set north [expr {$row_height * ceil($north_strip / $row_height)}]
set die_width [expr {2 * $side + $columns * $block_width + ($columns - 1) * $channel}]
set strip_width [expr {$die_width - 2 * $margin_x}]
set strip_rows [expr {int(ceil($grown_area / ($strip_utilization * $strip_width) / $row_height))}]
puts "OUTLINE strip by cell area   [format %.2f [expr {$strip_rows * $row_height}]] um ($strip_rows rows) at [format %.0f [expr {100 * $strip_utilization}]]%"
if {$strip_rows > $strip_rows_limit} {
  puts "OUTLINE strip held to the die-area goal's $strip_rows_limit rows"
  set strip_rows $strip_rows_limit
}
set strip_height [expr {$strip_rows * $row_height}]
set die_height [expr {$south + 2 * $block_height + $strip_height + $north}]

puts "OUTLINE partition            [format %.2f $block_width] x [format %.2f $block_height] um"
puts "OUTLINE strip                [format %.2f $strip_width] x [format %.2f $strip_height] um at [format %.0f [expr {100 * $grown_area / ($strip_width * $strip_height)}]]%"
puts "OUTLINE channel              [format %.2f $channel] um, side margins [format %.2f $side] um, pin strips [format %.2f $south] and [format %.2f $north] um"
puts "OUTLINE die                  [format %.2f $die_width] x [format %.2f $die_height] um, [format %.0f [expr {$die_width * $die_height}]] um2"

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

# PARTITIONS IN TWO ROWS
# Ports 0 and 1 west to east in the south row, unturned, ports 2 and 3 above them, mirrored.
set rows [list $south R0 [expr {$south + $block_height + $strip_height}] $north_orientation]
foreach name $partitions index {0 1 2 3} {
  lassign [lrange $rows [expr {2 * ($index / $columns)}] end] y orientation
  set x [expr {$side + ($index % $columns) * ($block_width + $channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set south_row [lrange $partitions 0 [expr {$columns - 1}]]
set north_row [lrange $partitions $columns end]

# KEEP-OUTS
# No top cell goes into the bands of the partitions, whose rows go too, because a rail there
# would reach no strap. The pin strips take only the port buffers, by a soft blockage.
set core [$block getCoreArea]
set south_box [[$block findInst [lindex $south_row 0]] getBBox]
set north_box [[$block findInst [lindex $north_row 0]] getBBox]
foreach box [list $south_box $north_box] {
  odb::dbBlockage_create $block [$core xMin] [$box yMin] [$core xMax] [$box yMax]
}
cut_rows -halo_width_x $channel
foreach {bottom top} [list [$core yMin] [$south_box yMin] [$north_box yMax] [$core yMax]] {
  [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] $top] setSoft
}
set strip_bottom [$south_box yMax]
set strip_top [$north_box yMin]

# PINS
source flow/asrc_top_2x2/pins.tcl

# SCAN FLOPS
swap_scan_flops $scan_flop_map $scan_enable_port $scan_unswapped

# PARTITION SLICES
# Each partition's facing registers stand next to it on its own side of the strip, and its
# slice of the register file beyond them, over its north pins. The shared logic takes the
# middle of the strip, the channel's end and the strip's west end.
partition_shares $block $partitions facing slices
set span [region_span $block_lef]
lassign $span pin_west gap_west gap_east pin_east
set region_width [expr {($pin_east - $pin_west) / double($dbu)}]
set facing_height [expr {round([region_height $facing $region_width] * $dbu)}]
set slice_height [expr {round([region_height $slices $region_width] * $dbu)}]
set middle [expr {$strip_top - $strip_bottom - 2 * ($facing_height + $slice_height)}]
puts "OUTLINE regions              [format %.2f [microns $pin_west]] to [format %.2f [microns $pin_east]] um of each partition,\
  [format %.2f [microns [expr {$facing_height + $slice_height}]]] um on each side, [format %.2f [microns $middle]] um between"
if {$middle < 0} { error "the strip is too low for the regions of both rows" }
foreach name $south_row {
  share_region $block facing $name $span $strip_bottom [expr {$strip_bottom + $facing_height}] [dict get $facing $name]
  share_region $block slice $name $span [expr {$strip_bottom + $facing_height}] \
    [expr {$strip_bottom + $facing_height + $slice_height}] [dict get $slices $name]
}
foreach name $north_row {
  share_region $block facing $name $span [expr {$strip_top - $facing_height}] $strip_top [dict get $facing $name]
  share_region $block slice $name $span [expr {$strip_top - $facing_height - $slice_height}] \
    [expr {$strip_top - $facing_height}] [dict get $slices $name]
}

# SHARED LOGIC
# The capture register and the register file's decoder fill a column at the strip's west
# end, beside their pins, as wide as their cells need at slice_utilization. The centre
# region takes the strip between the two columns' regions.
set shared {}
foreach name $partitions {
  dict for {cell_name cell} [dict get $facing $name] { dict set shared $cell_name 1 }
  dict for {cell_name cell} [dict get $slices $name] { dict set shared $cell_name 1 }
}
foreach {region_name place patterns} $shared_logic {
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[dict exists $shared [$inst getName]]} continue
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        dict set cells [$inst getName] $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        break
      }
    }
  }
  if {$place eq "west"} {
    set width [expr {(1.0 + $growth_allowance) * $area / ($slice_utilization * [microns [expr {$strip_top - $strip_bottom}]])}]
    set west [$core xMin]
    set east [expr {[$core xMin] + round($site_width * ceil($width / $site_width) * $dbu)}]
    if {$east > [$south_box xMin] + $pin_west} {
      error "the west logic, [dict size $cells] cells of [format %.0f $area] um2, reaches the regions of the west column at [format %.2f $width] um"
    }
    set bottom $strip_bottom
    set top $strip_top
  } else {
    set west [expr {[$south_box xMin] + $pin_east}]
    set east [expr {[[[$block findInst [lindex $south_row 1]] getBBox] xMin] + $pin_west}]
    set height [expr {(1.0 + $growth_allowance) * $area / ($slice_utilization * [microns [expr {$east - $west}]])}]
    set middle_row [expr {round(($strip_bottom + $strip_top) / 2.0 / ($row_height * $dbu))}]
    set rows_needed [expr {int(ceil($height / $row_height / 2.0))}]
    set bottom [expr {round(($middle_row - $rows_needed) * $row_height * $dbu)}]
    set top [expr {round(($middle_row + $rows_needed) * $row_height * $dbu)}]
  }
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $bottom $east $top
  dict for {cell_name cell} $cells { $region addInst $cell }
  puts "[string toupper [string map {_ { }} $region_name]] [dict size $cells] cells, [format %.0f $area] um2, in\
    [format %.2f [microns $west]]-[format %.2f [microns $east]] x [format %.2f [microns $bottom]]-[format %.2f [microns $top]] um"
}

# PIN STRIPS
# Each pin strip is a region for the port buffers alone. Timing repair had legalized reset
# buffers of the strip's middle into the north pin strip, 1.7 mm from their loads.
foreach {side bottom top} [list south [$core yMin] [$south_box yMin] north [$north_box yMax] [$core yMax]] {
  set region [odb::dbRegion_create $block pins_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $bottom [$core xMax] $top
}

# POWER GRID
source flow/asrc_top_2x2/pdn.tcl

# CHECKS
check_sdc_matches
check_macros
check_supplies $supply_nets -floorplanning

write_db $::env(RESULTS)/1_floorplan.odb
