source flow/common/ports.tcl

set die [$block getDieArea]

# WEST EDGE
# Clocks, resets, the upstream input, AXI and the test pins stand beside the strip, next to
# the capture register and the register file's decoder.
set strip_from [microns $strip_bottom]
set strip_to [microns $strip_top]
set_io_pin_constraint -pin_names [ports_matching $block $west_pins] -region left:$strip_from-$strip_to
set_io_pin_constraint -group -pin_names [ports_matching $block up_*]
set_io_pin_constraint -group -pin_names [ports_matching $block s_axi_*]
puts "PINS west from [format %.2f $strip_from] to [format %.2f $strip_to] um"

# PORT EDGES
# Each port's output bus, stream clock and stream reset lie under its own partition, on the
# south edge for the south row and on the north edge for the north row.
foreach name $partitions {
  regexp {(\d+)$} $name -> port
  set box [[$block findInst $name] getBBox]
  set from [microns [$box xMin]]
  set to [microns [$box xMax]]
  set edge [expr {$name in $north_row ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names [ports_matching $block [list port${port}_* stream${port}_*]] -region $edge:$from-$to
  puts "PINS port $port $edge from [format %.2f $from] to [format %.2f $to] um"
}

place_pins -hor_layers $west_pin_layers -ver_layers $pin_layers -exclude right:*

# PIN ORDER AS RELEASED
source flow/common/released_pins.tcl
place_released_pins $pin_list
