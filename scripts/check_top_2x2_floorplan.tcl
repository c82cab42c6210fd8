source $::env(SETUP)
source flow/asrc_top/read.tcl
read_def $::env(DEF)
source scripts/top_floorplan_checks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0
# The specification's limit on the channels between partitions.
set channel_limit 35.0
# Each pin strip's supply pair as the power grid draws it (review case F1).
set pair_width 4.00
set pair_spacing 6.00

proc span {low high} { format "%.2f-%.2f" [microns $low] [microns $high] }

# PARTITIONS IN TWO ROWS
# Ports 0 and 1 west to east in the south row, unturned, ports 2 and 3 over them in the north
# row, turned to north_orientation. Every partition is fixed.
set names [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $block_master ? [$inst getName] : [continue]}
}]]
result [expr {$names eq {u_port0 u_port1 u_port2 u_port3}}] "four partitions: $names"
if {$names ne {u_port0 u_port1 u_port2 u_port3}} {
  puts "TOP FLOORPLAN CHECK FAILED: the partitions are not u_port0 to u_port3"
  exit 1
}
set partitions [lmap name $names { $block findInst $name }]
set rows [list [lrange $partitions 0 [expr {$columns - 1}]] [lrange $partitions $columns end]]
lassign $rows south_row north_row

foreach inst $partitions {
  set wanted [expr {$inst in $south_row ? "R0" : $north_orientation}]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && [$inst getOrient] eq $wanted}] \
    "[$inst getName] [$inst getPlacementStatus] [$inst getOrient] (wanted fixed, $wanted)"
}
foreach row $rows row_name {south north} {
  set bottoms [lsort -unique [lmap inst $row { [$inst getBBox] yMin }]]
  result [expr {[llength $bottoms] == 1}] \
    "$row_name row [lmap inst $row { $inst getName }] level at y [join [lmap y $bottoms { format %.2f [microns $y] }] {, }] um"
}
foreach lower $south_row upper $north_row {
  set lower_x [[$lower getBBox] xMin]
  set upper_x [[$upper getBBox] xMin]
  result [expr {$upper_x == $lower_x}] \
    "[$upper getName] over [$lower getName] at x [format %.2f [microns $upper_x]] and [format %.2f [microns $lower_x]] um"
}

# CHANNELS AND MARGINS
# The channel between the columns in each row, the side margins beside them, and the pin
# strips south and north of the rows.
foreach row $rows {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    result [expr {$channel > 0 && $channel <= $channel_limit}] \
      "channel between [$west getName] and [$east getName] [format %.2f $channel] um (at most $channel_limit)"
  }
  set west_margin [microns [expr {[[[lindex $row 0] getBBox] xMin] - [$die xMin]}]]
  set east_margin [microns [expr {[$die xMax] - [[[lindex $row end] getBBox] xMax]}]]
  result [expr {$west_margin >= $side_margin && $east_margin >= $side_margin}] \
    "side margins [format %.2f $west_margin] um west of [[lindex $row 0] getName] and [format %.2f $east_margin] um east of [[lindex $row end] getName] (at least $side_margin)"
}
set south_edge [tcl::mathfunc::min {*}[lmap inst $south_row { [$inst getBBox] yMin }]]
set north_edge [tcl::mathfunc::max {*}[lmap inst $north_row { [$inst getBBox] yMax }]]
set south_pins [microns [expr {$south_edge - [$die yMin]}]]
set north_pins [microns [expr {[$die yMax] - $north_edge}]]
result [expr {$south_pins >= $south_strip && $north_pins >= $north_strip}] \
  "pin strips [format %.2f $south_pins] um south and [format %.2f $north_pins] um north of the rows (at least $south_strip and $north_strip)"

# STRIP AND DIE
# The strip between the rows is whole rows tall, within the rows that the die-area goal leaves.
set strip_bottom [tcl::mathfunc::max {*}[lmap inst $south_row { [$inst getBBox] yMax }]]
set strip_top [tcl::mathfunc::min {*}[lmap inst $north_row { [$inst getBBox] yMin }]]
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_height [expr {$strip_top - $strip_bottom}]
set strip_rows [expr {$strip_height / double($row_step)}]
result [expr {$strip_height > 0 && $strip_height % $row_step == 0 && $strip_rows <= $strip_rows_limit}] \
  "strip [span $strip_bottom $strip_top] um, [format %.2f $strip_rows] rows of [format %.2f [microns $row_step]] um (whole rows, at most $strip_rows_limit)"

# The goal stands in the limits that the level's sign-off configuration includes.
set config [open signoff/$level.toml]
if {![regexp -line {^include = "(.*)"} [read $config] -> limits_path]} { error "signoff/$level.toml includes no limits" }
close $config
set limits [open $limits_path]
if {![regexp {figure = "die_area_um2"[^\[]*\nmax = ([0-9.]+)} [read $limits] -> area_goal]} {
  error "$limits_path has no die-area goal"
}
close $limits
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
result [expr {$die_area <= $area_goal}] \
  "die [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]] um, [format %.0f $die_area] um2 (at most $area_goal)"

# REGIONS
# Each partition's facing registers stand next to it on its own side of the strip, within its
# span, and its slice of the register file beyond them. The west logic fills the strip's west
# end, west of the west column's regions.
proc region_extent {region} {
  set boxes [$region getBoundaries]
  list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
}

# Cells of a region that stand outside every box of it
proc cells_outside {region} {
  set outside 0
  foreach inst [$region getRegionInsts] {
    set cell [$inst getBBox]
    set inside 0
    foreach box [$region getBoundaries] {
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} { incr outside }
  }
  return $outside
}

set west_column_edge [$die xMax]
foreach inst $partitions {
  set name [$inst getName]
  set box [$inst getBBox]
  set south [expr {$inst in $south_row}]
  set extents {}
  foreach kind {facing slice} {
    set region [$block findRegion ${kind}_$name]
    if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
      result 0 "${kind}_$name: no such region"
      continue
    }
    lassign [region_extent $region] x_low y_low x_high y_high
    dict set extents $kind [list $y_low $y_high]
    if {$inst eq [lindex $south_row 0] || $inst eq [lindex $north_row 0]} {
      set west_column_edge [expr {min($west_column_edge, $x_low)}]
    }
    set within [expr {$x_low >= [$box xMin] && $x_high <= [$box xMax]}]
    lassign [expr {[dict exists $extents facing] ? [dict get $extents facing] : {-1 -1}}] facing_low facing_high
    if {$south} {
      set side [expr {$y_low >= $strip_bottom && $y_high <= $strip_middle}]
      set next [expr {$kind eq "facing" ? $y_low == $strip_bottom : $y_low == $facing_high}]
    } else {
      set side [expr {$y_low >= $strip_middle && $y_high <= $strip_top}]
      set next [expr {$kind eq "facing" ? $y_high == $strip_top : $y_high == $facing_low}]
    }
    set cells [llength [$region getRegionInsts]]
    set outside [cells_outside $region]
    result [expr {$within && $side && $next && $cells > 0 && $outside == 0}] \
      "${kind}_$name [span $x_low $x_high] x [span $y_low $y_high] um,\
      [expr {$kind eq "facing" ? "next to $name" : "beyond facing_$name"}] on its side of the strip within its span\
      [span [$box xMin] [$box xMax]] um, $cells cells, $outside outside it"
  }
}

set region [$block findRegion west_logic]
if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
  result 0 "west_logic: no such region"
} else {
  lassign [region_extent $region] x_low y_low x_high y_high
  set cells [llength [$region getRegionInsts]]
  set outside [cells_outside $region]
  result [expr {$x_low == [$core xMin] && $y_low >= $strip_bottom && $y_high <= $strip_top
      && $x_high <= $west_column_edge && $cells > 0 && $outside == 0}] \
    "west_logic [span $x_low $x_high] x [span $y_low $y_high] um, at the strip's west end and west of the regions\
    from [format %.2f [microns $west_column_edge]] um, $cells cells, $outside outside it"
}

# PIN SIDES AND LAYERS
# Port N's pins lie on the edge beside partition N, under the south row and over the north
# row. Every other pin is on the west edge beside the strip, on a horizontal layer. No pin is
# on the east edge.
set wrong_side {}
set wrong_layer {}
set counts {north 0 south 0 west 0 east 0 inside 0}
set pin_sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set partition ""
  if {[regexp {^(?:port|stream)(\d)_} $name -> port]} {
    set partition [lindex $partitions $port]
    set wanted [expr {$partition in $south_row ? "south" : "north"}]
    set layers $pin_layers
  } elseif {[matches $name $west_pins]} {
    set wanted west
    set layers $west_pin_layers
  } else {
    set wanted none
    set layers {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } else {
        set side inside
      }
      dict incr counts $side
      dict set pin_sides $name $side
      if {$side ne $wanted} { lappend wrong_side "$name ($side)" }
      if {$partition ne ""} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < [[$partition getBBox] xMin] || $x > [[$partition getBBox] xMax]} {
          lappend wrong_side "$name (not beside [$partition getName])"
        }
      } elseif {$wanted eq "west" && ([$box yMin] < $strip_bottom || [$box yMax] > $strip_top)} {
        lappend wrong_side "$name (not beside the strip)"
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $layers || ($wanted eq "west" && [$layer getDirection] ne "HORIZONTAL")} {
        lappend wrong_layer "$name ([$layer getName])"
      }
    }
  }
}
puts "INFO pins by side: $counts"
result [expr {![llength $wrong_side]}] \
  "every pin on its side, port pins beside their partitions, other pins beside the strip [lrange $wrong_side 0 4]"
result [expr {[dict get $counts east] == 0}] "no pin on the east edge ([dict get $counts east] found)"
result [expr {![llength $wrong_layer]}] \
  "port pins on $pin_layers, west pins on $west_pin_layers, horizontal [lrange $wrong_layer 0 4]"

# CELLS IN THE STRIPS
# Every top cell lies in the strip between the rows or, as the buffer of a pin on the edge
# beside it, in a pin strip. None is beside or between the partitions.
set counts {strip 0 south 0 north 0}
set beside {}
set strays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} {
    dict incr counts strip
    continue
  } elseif {[$box yMax] <= $south_edge} {
    set side south
  } elseif {[$box yMin] >= $north_edge} {
    set side north
  } else {
    lappend beside [$inst getName]
    continue
  }
  dict incr counts $side
  set port_buffer 0
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[dict exists $pin_sides [$bterm getName]] && [dict get $pin_sides [$bterm getName]] eq $side} { set port_buffer 1 }
      }
    }
  }
  if {!$port_buffer} { lappend strays [$inst getName] }
}
puts "INFO cells in the strip [dict get $counts strip], in the south pin strip [dict get $counts south], in the north pin strip [dict get $counts north]"
result [expr {![llength $beside]}] "no cell beside or between the partitions ([llength $beside] found) [lrange $beside 0 4]"
result [expr {![llength $strays]}] "only port buffers in the pin strips ([llength $strays] other cells) [lrange $strays 0 4]"

# SUPPLY PAIRS
# Each pin strip holds a whole TopMetal2 pair of VDD and VSS across the core, since the rails
# there reach no other strap.
set width [expr {round($pair_width * $dbu)}]
set spacing [expr {round($pair_spacing * $dbu)}]
foreach strip {south north} low [list [$core yMin] $north_edge] high [list $south_edge [$core yMax]] {
  set straps {}
  foreach name $supply_nets {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
        if {[$shape yMin] < $low || [$shape yMax] > $high} continue
        if {[$shape xMin] > [$core xMin] || [$shape xMax] < [$core xMax]} continue
        lappend straps [list [$shape yMin] [$shape yMax] $name]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set pair ""
  foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
    lassign $lower lower_bottom lower_top lower_net
    lassign $upper upper_bottom upper_top upper_net
    if {$lower_net ne $upper_net && $lower_top - $lower_bottom == $width && $upper_top - $upper_bottom == $width
        && $upper_bottom - $lower_top == $spacing} {
      set pair "$lower_net [span $lower_bottom $lower_top] um and $upper_net [span $upper_bottom $upper_top] um"
    }
  }
  result [expr {$pair ne ""}] \
    "$strip pin strip [span $low $high] um holds a TopMetal2 pair of [join $supply_nets { and }], $pair_width um wide\
    and $pair_spacing um apart ([llength $straps] straps across the core: [expr {$pair eq "" ? "none paired" : $pair}])"
}

# ROUTING LAYERS
check_routing_layers $block

# FACING REGISTERS
# Each flop that drives a partition input directly, or through buffers, stands within the
# partition's span on its side of the strip.
foreach inst $partitions {
  set box [$inst getBBox]
  set south [expr {$inst in $south_row}]
  set facing 0
  set apart {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isSpecial]} continue
    set driver [drivers_of $iterm]
    if {$driver eq "" || ![string match *dfrbp* [[$driver getMaster] getName]]} continue
    incr facing
    set cell [$driver getBBox]
    set beside_it [expr {$south ? [$cell yMin] >= $strip_bottom && [$cell yMax] <= $strip_middle
      : [$cell yMin] >= $strip_middle && [$cell yMax] <= $strip_top}]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || !$beside_it} { lappend apart [$driver getName] }
  }
  result [expr {$facing > 0 && ![llength $apart]}] \
    "[$inst getName]: [expr {$facing - [llength $apart]}] of $facing facing registers beside it [lrange $apart 0 2]"
}

# SCAN CHAINS
check_scan_chains $block $partitions

if {$faults} {
  puts "TOP FLOORPLAN CHECK FAILED: $faults faults"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASSED"
