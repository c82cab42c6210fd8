source flow/common/ports.tcl

set die [$block getDieArea]
set centre [expr {[microns [$die xMax]] / 2.0}]
set edge_length [microns [$die dx]]

# NORTH EDGE
# Clocks, resets and the upstream input at the centre, over the capture register and the
# time base, and the AXI pins west of them, over the register file.
set centre_from [expr {$centre - $centre_pin_share * $edge_length / 2.0}]
set centre_to [expr {$centre + $centre_pin_share * $edge_length / 2.0}]
set axi_from [expr {$centre_from - $axi_pin_share * $edge_length}]
set_io_pin_constraint -pin_names [ports_matching $block $north_centre_pins] -region top:$centre_from-$centre_to
set_io_pin_constraint -pin_names [ports_matching $block $north_west_pins] -region top:$axi_from-$centre_from
set_io_pin_constraint -group -pin_names [ports_matching $block up_*]
set_io_pin_constraint -group -pin_names [ports_matching $block $north_west_pins]
puts "PINS north centre from [format %.2f $centre_from] to [format %.2f $centre_to] um, AXI from [format %.2f $axi_from] um"

# SOUTH EDGE
# Each port's output bus, stream clock and stream reset lie under its own partition.
foreach name $partitions {
  regexp {(\d+)$} $name -> port
  set box [[$block findInst $name] getBBox]
  set from [microns [$box xMin]]
  set to [microns [$box xMax]]
  set_io_pin_constraint -pin_names [ports_matching $block [list port${port}_* stream${port}_*]] -region bottom:$from-$to
  puts "PINS port $port south from [format %.2f $from] to [format %.2f $to] um"
}

# WEST EDGE
# Test pins stand beside the north strip, where the BIST controller and the scan chains are.
set strip_from [microns $band_top]
set strip_to [microns [$die yMax]]
set_io_pin_constraint -pin_names [ports_matching $block $west_pins] -region left:$strip_from-$strip_to
puts "PINS west from [format %.2f $strip_from] to [format %.2f $strip_to] um"

place_pins -hor_layers $west_pin_layer -ver_layers $pin_layers -exclude right:*

# PIN ORDER AS RELEASED
source flow/common/released_pins.tcl
place_released_pins doc/pins/$design.csv
