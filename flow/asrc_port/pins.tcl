source flow/common/ports.tcl

# EDGE STRETCHES
# Pins stay between the macro columns, where the logic that reads them is placed. The south
# edge also takes the stretch under a column that ends above it.
set west_edge [tcl::mathfunc::max {*}[lmap name $west_macros { [[$block findInst $name] getBBox] xMax }]]
set east_edge [tcl::mathfunc::min {*}[lmap name $east_macros { [[$block findInst $name] getBBox] xMin }]]
set west_bottom [tcl::mathfunc::min {*}[lmap name $west_macros { [[$block findInst $name] getBBox] yMin }]]
set east_bottom [tcl::mathfunc::min {*}[lmap name $east_macros { [[$block findInst $name] getBBox] yMin }]]
set north_from [expr {$west_edge / double($dbu)}]
set north_to [expr {$east_edge / double($dbu)}]
set south_from $north_from
if {$west_bottom > [$core yMin] + round(2 * $pin_edge_halo * $dbu)} {
  set south_from $core_left
}
set south_to $north_to
if {$east_bottom > [$core yMin] + round(2 * $pin_edge_halo * $dbu)} {
  set south_to $core_right
}
puts "PINS north edge from [format %.2f $north_from] to [format %.2f $north_to] um"
puts "PINS south edge from [format %.2f $south_from] to [format %.2f $south_to] um"

# SOUTH EDGE
set south_ports [ports_matching $block $south_pins]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_from-$south_to

# NORTH EDGE BY INTERFACE
set north_ports [lmap name [ports_matching $block *] { expr {$name in $south_ports ? [continue] : $name} }]
set_io_pin_constraint -pin_names $north_ports -region top:$north_from-$north_to
foreach interface {{bc_* tb_count*} {cfg_* sts_*} {coef_*} {mbist_*} {scan_* test_mode}} {
  set_io_pin_constraint -group -pin_names [ports_matching $block $interface]
}

place_pins -hor_layers Metal3 -ver_layers $pin_layers -exclude left:* -exclude right:*

# PIN ORDER AS RELEASED
source flow/common/released_pins.tcl
place_released_pins doc/pins/$design.csv
