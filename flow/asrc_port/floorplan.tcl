source flow/asrc_port/setup.tcl
source flow/common/read.tcl
source flow/common/checks.tcl
source flow/common/scan_insert.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source flow/common/parasitics.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Macro instances of the given masters, in the order of the masters and then by name.
proc macros_of {block masters} {
  set found {}
  foreach master $masters {
    set names [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
    }]
    lappend found {*}[lsort $names]
  }
  return $found
}
set west_macros [macros_of $block $west_masters]
set east_macros [macros_of $block $east_masters]
puts "MACROS west column: $west_macros"
puts "MACROS east column: $east_macros"

# OUTLINE
# The core holds cells, taps and macros at the target utilization once the flops are scan
# flops and the tree and repairs have grown the logic by the allowance.
set macro_area 0.0
set cell_area 0.0
set flop_count 0
set flop_master [lindex $scan_flop_map 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq $flop_master} { incr flop_count }
}
set scan_master [$db findMaster [lindex $scan_flop_map 1]]
set plain_master [$db findMaster $flop_master]
set scan_growth [expr {$flop_count * ([$scan_master getWidth] * [$scan_master getHeight]
  - [$plain_master getWidth] * [$plain_master getHeight]) / double($dbu * $dbu)}]
set grown_area [expr {(1.0 + $growth_allowance) * ($cell_area + $scan_growth)}]
set core_area [expr {($macro_area + $grown_area) / $target_utilization}]

foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($aspect_ratio * $core_width / $row_height)}]

puts "OUTLINE macros               [format %10.0f $macro_area] um2"
puts "OUTLINE synthesized cells    [format %10.0f $cell_area] um2"
puts "OUTLINE scan flops           [format %10.0f $scan_growth] um2 ($flop_count flops)"
puts "OUTLINE cells with allowance [format %10.0f $grown_area] um2 (x [expr {1.0 + $growth_allowance}])"
puts "OUTLINE core                 [format %10.0f $core_area] um2 at [format %.0f [expr {100 * $target_utilization}]]%"
puts "OUTLINE core size            [format %.2f $core_width] x [format %.2f $core_height] um"

# The east column must fit the core's height with its halos, or the outline grows and the
# utilization target is missed.
set column_height [expr {2.0 * $other_halo * ([llength $east_macros] - 1)}]
foreach name $east_macros {
  set column_height [expr {$column_height + [[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
}
if {$column_height > $core_height} {
  puts "WARNING: the east macro column needs [format %.2f $column_height] um, so the outline grows"
  set core_height [expr {$row_height * ceil($column_height / $row_height)}]
  set core_width [expr {$site_width * ceil($core_height / $aspect_ratio / $site_width)}]
  puts "OUTLINE core size            [format %.2f $core_width] x [format %.2f $core_height] um"
}
if {[llength $frozen_outline]} {
  lassign $frozen_outline core_width core_height
  puts "OUTLINE frozen core size     [format %.2f $core_width] x [format %.2f $core_height] um"
}
puts "OUTLINE expected utilization [format %.1f [expr {100.0 * ($macro_area + $grown_area) / ($core_width * $core_height)}]]%"

lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

# MACROS
# History memories stand in a column on the west edge with their pins facing east, the
# coefficient and time-stamp memories on the east edge with their pins facing west. Each
# column starts at the north edge, and macros in a column keep both halos apart.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set top [expr {$core_top - $west_column_drop}]
foreach name $west_macros {
  set master [[$block findInst $name] getMaster]
  set height [expr {[$master getWidth] / double($dbu)}]
  place_macro -macro_name $name -location [list $core_left [expr {$top - $height}]] -orientation $west_orientation -exact
  set top [expr {$top - $height - 2.0 * $other_halo}]
}

set top [expr {$core_top - $east_column_drop}]
foreach name $east_macros {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getHeight] / double($dbu)}]
  set height [expr {[$master getWidth] / double($dbu)}]
  place_macro -macro_name $name -location [list [expr {$core_right - $width}] [expr {$top - $height}]] -orientation $east_orientation -exact
  set top [expr {$top - $height - 2.0 * $other_halo}]
}

# MACRO HALOS
# A placement blockage around each macro keeps cells pin_edge_halo from its pin edge and
# other_halo from its other edges.
foreach name [concat $west_macros $east_macros] {
  set box [[$block findInst $name] getBBox]
  set left $other_halo
  set right $other_halo
  if {$name in $west_macros} { set right $pin_edge_halo } else { set left $pin_edge_halo }
  set x0 [expr {max([$core xMin], [$box xMin] - round($left * $dbu))}]
  set y0 [expr {max([$core yMin], [$box yMin] - round($other_halo * $dbu))}]
  set x1 [expr {min([$core xMax], [$box xMax] + round($right * $dbu))}]
  set y1 [expr {min([$core yMax], [$box yMax] + round($other_halo * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
cut_rows

# PINS
source flow/asrc_port/pins.tcl

# SCAN FLOPS
swap_scan_flops $scan_flop_map $scan_enable_port $scan_unswapped

# POWER GRID
source flow/asrc_port/pdn.tcl

# CHECKS
check_sdc_matches
check_macros
check_supplies $supply_nets -floorplanning

write_db $::env(RESULTS)/1_floorplan.odb
