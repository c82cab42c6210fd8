source $::env(SETUP)
source flow/asrc_top/read.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set faults 0
# The specification's limit on the channels between partitions.
set channel_limit 35.0

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::faults
  }
}

proc microns {value} { expr {$value / double($::dbu)} }

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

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
# Signals may use Metal1 to TopMetal1. TopMetal2 carries power alone, and the supply pins.
set signal_allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
lassign [split $signal_layers -] lowest highest
result [expr {$lowest in $signal_allowed && $highest in $signal_allowed}] "signal layers $signal_layers within Metal1-TopMetal1"
set supply_layers {}
foreach name $supply_nets {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
result [expr {[dict keys $supply_layers] eq $supply_pin_layer}] \
  "supply pins on [dict keys $supply_layers] (wanted $supply_pin_layer)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_allowed} { incr high_wires }
  }
}
result [expr {$high_wires == 0}] "no signal wire on TopMetal2 ($high_wires found)"

# FACING REGISTERS
# Each flop that drives a partition input directly, or through buffers, stands in the
# strip above that partition.
proc drivers_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return {} }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} { return [$driver getInst] }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}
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

# TOP SCAN CHAINS
# Follow each chain from its input port through scan data pins, buffers and inverters to
# its output port. Repair may have resized the scan flops, so every drive strength counts.
set scan_cells [regsub {_[0-9]+$} [lindex $scan_flop_map 1] {_*}]
source scripts/scan_trace.tcl

set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_name "$scan_in_port\[$chain\]"
  set out_name "$scan_out_port\[$chain\]"
  set stops [next_stops [list [[$block findBTerm $in_name] getNet] 0]]
  set length 0
  set last ""
  set broken ""
  while {1} {
    if {[llength $stops] != 1} {
      set broken "[llength $stops] next stops after [expr {$last eq {} ? $in_name : [$last getName]}]"
      break
    }
    lassign [lindex $stops 0] kind stop
    if {$kind eq "port"} {
      if {$stop ne $out_name} { set broken "ends at port $stop" }
      break
    }
    if {$kind ne "flop"} { set broken "reaches $stop"; break }
    incr length
    set last $stop
    if {$length > 100000} { set broken "loops"; break }
    set stops [next_stops [list [[$stop findITerm Q] getNet] 0 [[$stop findITerm Q_N] getNet] 1]]
  }
  if {$broken ne ""} {
    result 0 "scan chain $chain broken: $broken"
    continue
  }
  lappend lengths $length
  incr chained $length
  result [expr {$last ne "" && ![regexp $sync_first_stage [$last getName]]}] \
    "scan chain $chain ends on [$last getName], no synchronizer's first stage"
}
result [expr {[llength $lengths] == $scan_chain_count}] "$scan_chain_count top scan chains traced: $lengths"
if {[llength $lengths]} {
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  foreach length $lengths {
    result [expr {abs($length - $mean) <= 0.10 * $mean}] "chain of $length flops within 10% of the mean [format %.1f $mean]"
  }
}
set scan_flops 0
set plain_flops 0
set spare_flops 0
set exit_flops 0
set plain_cells [regsub {_[0-9]+$} [lindex $scan_flop_map 0] {_*}]
# Spare flip-flops and the test-mode exit flip-flops stay off the chains by plan.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $scan_cells $master]} { incr scan_flops }
  if {[string match $plain_cells $master]} {
    set name [$inst getName]
    if {[string match spare_* $name]} {
      incr spare_flops
    } elseif {[llength [lmap pattern $scan_unswapped { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
      incr exit_flops
    } else {
      incr plain_flops
    }
  }
}
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the top chains"
result [expr {$plain_flops == 0}] "$plain_flops flops left without scan, besides $spare_flops spare flip-flops and $exit_flops test-mode exit flip-flops"

# PARTITION SCAN CHAINS
# Chains 4 + 3N to 6 + 3N run straight from the scan pins through partition N.
set straight 0
set crooked {}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> port
  for {set bit 0} {$bit < 3} {incr bit} {
    set chain [expr {$scan_chain_count + 3 * $port + $bit}]
    set in_stops [next_stops [list [[$block findBTerm "$scan_in_port\[$chain\]"] getNet] 0]]
    set out_stops [next_stops [list [[$inst findITerm "$scan_out_port\[$bit\]"] getNet] 0]]
    if {$in_stops eq [list [list block "[$inst getName]/$scan_in_port\[$bit\]"]]
        && $out_stops eq [list [list port "$scan_out_port\[$chain\]"]]} {
      incr straight
    } else {
      lappend crooked $chain
    }
  }
}
result [expr {![llength $crooked]}] "$straight partition chains straight from pin to pin [lrange $crooked 0 4]"

if {$faults} {
  puts "TOP FLOORPLAN CHECK FAILED: $faults faults"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASSED"
