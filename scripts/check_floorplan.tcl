source $::env(SETUP)
source flow/common/read.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults 0

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::faults
  }
}

proc microns {value} { expr {$value / double($::dbu)} }

# UTILIZATION AND ASPECT
# Placement comes before the clock tree and timing repair, which the outline allows 15% of
# the cell area for (about 4 points), so the placed design may lie up to 5 points under the
# target and 1 point over it.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [expr {100.0 * $target_utilization}]
result [expr {$utilization >= $target - 5.0 && $utilization <= $target + 1.0}] \
  "utilization [format %.1f $utilization]% against [format %.0f $target]% (-5/+1 points before the tree)"
set aspect [expr {double([$core dy]) / [$core dx]}]
result [expr {abs($aspect - $aspect_ratio) <= 0.01}] "aspect [format %.3f $aspect] against $aspect_ratio"
puts "INFO core [format %.2f [microns [$core dx]]] x [format %.2f [microns [$core dy]]] um, die [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]] um"

# MACRO ORIENTATION AND COLUMNS
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {$master in $west_masters} {
    result [expr {$orientation eq $west_orientation && [$box xMin] == [$core xMin]}] \
      "$name $orientation on the west edge (wanted $west_orientation, flush)"
  } elseif {$master in $east_masters} {
    result [expr {$orientation eq $east_orientation && [$box xMax] == [$core xMax]}] \
      "$name $orientation on the east edge (wanted $east_orientation, flush)"
  } else {
    result 0 "$name is a macro of no column"
  }
}
result [expr {[llength $macros] == 5}] "[llength $macros] macros"

# MACRO KEEP-OUTS
# No standard cell may come nearer than pin_edge_halo to a macro's pin edge or other_halo to
# its other edges. The pin edge faces east on R90 and west on R270.
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {round($other_halo * $dbu)}]
  set right $left
  set margin [expr {round($pin_edge_halo * $dbu)}]
  if {[$inst getOrient] eq "R90"} { set right $margin }
  if {[$inst getOrient] eq "R270"} { set left $margin }
  set x0 [expr {[$box xMin] - $left}]
  set x1 [expr {[$box xMax] + $right}]
  set y0 [expr {[$box yMin] - round($other_halo * $dbu)}]
  set y1 [expr {[$box yMax] + round($other_halo * $dbu)}]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "[$inst getName] keep-out holds no cell ($intruders found)"
}
foreach inst $macros {
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    result [expr {max($gap_x, $gap_y) >= round(2 * $other_halo * $dbu)}] \
      "[$inst getName] and [$other getName] [format %.1f [microns [expr {max($gap_x, $gap_y)}]]] um apart"
  }
}

# MACRO GRIDS
# The macros' Metal4 supply stripes run east and west once turned, so every macro needs at
# least two vertical TopMetal1 straps of each supply net across it.
foreach inst $macros {
  set box [$inst getBBox]
  foreach name $supply_nets {
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $macro_strap_layer} continue
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
            && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
          incr straps
        }
      }
    }
    result [expr {$straps >= 2}] "[$inst getName] crossed by $straps $macro_strap_layer straps of $name"
  }
}

# PIN SIDES AND LAYERS
set wrong_side {}
set wrong_layer {}
set counts {north 0 south 0 west 0 east 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set south 0
  foreach pattern $south_pins {
    if {[string match $pattern $name]} { set south 1 }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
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
      if {$side ne ($south ? "south" : "north")} { lappend wrong_side "$name ($side)" }
      if {[[$box getTechLayer] getName] ni $pin_layers} { lappend wrong_layer $name }
    }
  }
}
puts "INFO pins by side: $counts"
result [expr {![llength $wrong_side]}] "every pin on its edge, none west or east [lrange $wrong_side 0 4]"
result [expr {![llength $wrong_layer]}] "every pin on $pin_layers [lrange $wrong_layer 0 4]"

# ROUTING LAYERS
# The partition routes signals on Metal1 to Metal5 and has its supply pins on TopMetal1.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign [split $signal_layers -] lowest highest
result [expr {$lowest in $allowed && $highest in $allowed}] "signal layers $signal_layers within Metal1-Metal5"
set supply_layers {}
foreach name $supply_nets {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
result [expr {$supply_pin_layer eq "TopMetal1" && [dict keys $supply_layers] eq $supply_pin_layer}] \
  "supply pins on [dict keys $supply_layers] (wanted TopMetal1)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] ni $allowed} { incr high_wires }
  }
}
result [expr {$high_wires == 0}] "no signal wire above Metal5 ($high_wires found)"

# SCAN CHAINS
# Follow each chain from its input port to scan data pins and on from each flop, until the
# output port. Repair may feed a scan data pin from Q_N through an inverter, so the trace
# passes buffers and inverters and keeps the polarity, starting from both Q and Q_N.
# Repair may also have resized the scan flops, so every drive strength of the cell counts.
set scan_cells [regsub {_[0-9]+$} [lindex $scan_flop_map 1] {_*}]
source scripts/scan_trace.tcl

proc flop_outputs {inst} {
  list [[$inst findITerm Q] getNet] 0 [[$inst findITerm Q_N] getNet] 1
}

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
    if {[llength $stops] != 1} { set broken "[llength $stops] next stops after [expr {$last eq {} ? $in_name : [$last getName]}]"; break }
    lassign [lindex $stops 0] kind stop
    if {$kind eq "port"} {
      if {$stop ne $out_name} { set broken "ends at port $stop" }
      break
    }
    incr length
    set last $stop
    if {$length > 100000} { set broken "loops"; break }
    set stops [next_stops [flop_outputs $stop]]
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
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match $scan_cells [[$inst getMaster] getName]]} { incr scan_flops }
}
result [expr {[llength $lengths] == $scan_chain_count}] "$scan_chain_count scan chains traced: $lengths"
if {[llength $lengths]} {
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  foreach length $lengths {
    result [expr {abs($length - $mean) <= 0.10 * $mean}] "chain of $length flops within 10% of the mean [format %.1f $mean]"
  }
}
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
set plain [regsub {_[0-9]+$} [lindex $scan_flop_map 0] {_*}]
# Spare flip-flops and the test-mode exit flip-flops stay off the chains by plan.
set left 0
set spares 0
set exits 0
foreach inst [$block getInsts] {
  if {![string match $plain [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr spares
  } elseif {[llength [lmap pattern $scan_unswapped { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
    incr exits
  } else {
    incr left
  }
}
result [expr {$left == 0}] "$left flops left without scan, besides $spares spare flip-flops and $exits test-mode exit flip-flops"

if {$faults} {
  puts "FLOORPLAN CHECK FAILED: $faults faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
