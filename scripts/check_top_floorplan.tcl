source $::env(SETUP)
source flow/asrc_top/read.tcl
read_def $::env(DEF)
source scripts/top_floorplan_checks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set faults 0
# The specification's limit on the channels between partitions.
set channel_limit 35.0

# PARTITIONS IN A ROW
# Four instances of the partition, west to east in port order, fixed, unturned and level.
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $block_master ? $inst : [continue]}
}]
set partitions [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $partitions]
set names [lmap inst $partitions { $inst getName }]
result [expr {$names eq {u_port0 u_port1 u_port2 u_port3}}] "partitions west to east: $names"
foreach inst $partitions {
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && [$inst getOrient] eq "R0"}] \
    "[$inst getName] [$inst getPlacementStatus] [$inst getOrient] (wanted fixed, R0)"
}
set bottoms [lsort -unique [lmap inst $partitions { [$inst getBBox] yMin }]]
result [expr {[llength $bottoms] == 1}] "partitions level at y [join [lmap y $bottoms { format %.2f [microns $y] }] {, }] um"

# CHANNELS
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  result [expr {$channel > 0 && $channel <= $channel_limit}] \
    "channel between [$west getName] and [$east getName] [format %.2f $channel] um (at most $channel_limit)"
}

# STRIPS
# Every top cell lies in the north strip or, as a port buffer, in the south strip. None is in
# the band of the partitions and channels.
set band_bottom [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
set band_top [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMax }]]
set in_band 0
set north 0
set south 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $band_top} {
    incr north
  } elseif {[$box yMax] <= $band_bottom} {
    incr south
  } else {
    incr in_band
  }
}
puts "INFO cells in the north strip $north, in the south strip $south"
puts "INFO north strip [format %.2f [microns [expr {[$die yMax] - $band_top}]]] um, south strip [format %.2f [microns $band_bottom]] um, die [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]] um"
result [expr {$in_band == 0}] "no cell beside or between the partitions ($in_band found)"

# PIN SIDES AND LAYERS
# Clock, reset and upstream pins at the centre of the north edge, AXI pins west of them,
# port N's pins under partition N, test pins on the west edge beside the north strip.
set wrong_side {}
set wrong_layer {}
set counts {north 0 south 0 west 0 east 0}
set centre_west [microns [$die xMax]]
set axi_east 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[matches $name $north_centre_pins]} {
    set wanted north
  } elseif {[matches $name $north_west_pins]} {
    set wanted north
  } elseif {[matches $name $west_pins]} {
    set wanted west
  } elseif {[regexp {^(?:port|stream)(\d)_} $name -> port]} {
    set wanted south
  } else {
    set wanted none
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
      } else {
        set side east
      }
      dict incr counts $side
      if {$side ne $wanted} { lappend wrong_side "$name ($side)" }
      if {$wanted eq "south"} {
        set under [lindex $partitions $port]
        if {$x < [microns [[$under getBBox] xMin]] || $x > [microns [[$under getBBox] xMax]]} {
          lappend wrong_side "$name (not under [$under getName])"
        }
      }
      if {[matches $name $north_centre_pins]} { set centre_west [expr {min($centre_west, $x)}] }
      if {[matches $name $north_west_pins]} { set axi_east [expr {max($axi_east, $x)}] }
      set layer [[$box getTechLayer] getName]
      if {$layer ni [expr {$side eq "west" ? $west_pin_layer : $pin_layers}]} { lappend wrong_layer "$name ($layer)" }
    }
  }
}
puts "INFO pins by side: $counts"
result [expr {![llength $wrong_side]}] "every pin on its side, port pins under their partitions [lrange $wrong_side 0 4]"
result [expr {$axi_east < $centre_west}] \
  "AXI pins west of the centre pins (AXI to [format %.2f $axi_east] um, centre from [format %.2f $centre_west] um)"
result [expr {![llength $wrong_layer]}] "pins on $pin_layers, or $west_pin_layer on the west edge [lrange $wrong_layer 0 4]"

# ROUTING LAYERS
check_routing_layers $block

# FACING REGISTERS
# Each flop that drives a partition input directly, or through buffers, stands in the
# strip above that partition.
foreach inst $partitions {
  set box [$inst getBBox]
  set facing 0
  set apart {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isSpecial]} continue
    set driver [drivers_of $iterm]
    if {$driver eq "" || ![string match *dfrbp* [[$driver getMaster] getName]]} continue
    incr facing
    lassign [$driver getLocation] x y
    if {$x < [$box xMin] || $x > [$box xMax]} { lappend apart [$driver getName] }
  }
  result [expr {![llength $apart]}] \
    "[$inst getName]: [expr {$facing - [llength $apart]}] of $facing facing registers above it [lrange $apart 0 2]"
}

# SCAN CHAINS
check_scan_chains $block $partitions

if {$faults} {
  puts "TOP FLOORPLAN CHECK FAILED: $faults faults"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASSED"
