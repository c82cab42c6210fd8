# SPARE CELL GROUPS
# Every group holds the same kit cells, as the specification's spare-cell plan sizes them,
# and five tie cells. Each input goes to a tie of its own group, at most six to a tie, and no
# output is connected. The flip-flops' data and resets have a low tie of their own, so that
# they hold 0, and stay off the scan chains. Their clocks join the clock of the logic that the
# group stands by, because a metal-only fix can add no clock buffer, and a spare flip-flop on
# the tree from the start leaves its leaf's load and skew as signed off.
set spare_prefix spare_
set spare_cells {
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1
  nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  buf_0 sg13g2_buf_2
  ao21_0 sg13g2_a21o_1
  oai21_0 sg13g2_o21ai_1
  mux2_0 sg13g2_mux2_1
  xor2_0 sg13g2_xor2_1
  dff_0 sg13g2_dfrbp_1
  dff_1 sg13g2_dfrbp_1
}
set spare_ties {
  tie_lo_0 sg13g2_tielo
  tie_lo_1 sg13g2_tielo
  tie_lo_2 sg13g2_tielo
  tie_hi_0 sg13g2_tiehi
  tie_hi_1 sg13g2_tiehi
}
set spare_flop_tie tie_lo_0

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spare cell master $name not found" }
  return $master
}

proc spare_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
  }
  error "[$master getName] has no output"
}

# A point clear of every macro and partition by this margin, moved along the row first.
proc spare_free_point {x y margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  set edge [expr {round($margin * $dbu)}]
  set step [expr {round(5.0 * $dbu)}]
  for {set shift 0} {$shift < 200} {incr shift} {
    foreach {dx dy} [list [expr {$shift * $step}] 0 [expr {-$shift * $step}] 0 0 [expr {$shift * $step}] 0 [expr {-$shift * $step}]] {
      set px [expr {round($x * $dbu) + $dx}]
      set py [expr {round($y * $dbu) + $dy}]
      if {$px - $edge < [$core xMin] || $px + $edge > [$core xMax] || $py - $edge < [$core yMin] || $py + $edge > [$core yMax]} continue
      set clear 1
      foreach box $boxes {
        if {$px + $edge > [$box xMin] && $px - $edge < [$box xMax] && $py + $edge > [$box yMin] && $py - $edge < [$box yMax]} {
          set clear 0
          break
        }
      }
      if {$clear} { return [list $px $py] }
    }
  }
  error "no free place for a spare group near $x $y"
}

# The mean place of the instances whose names match, in um, and the clock net of the first
# of them that has one.
proc spare_site {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set clock NULL
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    incr count
    set pin [$inst findITerm CLK]
    if {$clock eq "NULL" && $pin ne "NULL" && [$pin getNet] ne "NULL"} { set clock [$pin getNet] }
  }
  if {!$count || $clock eq "NULL"} { error "no clocked instance matches $pattern for a spare group" }
  list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $clock
}

# The region whose box holds a point, or NULL.
proc spare_region {px py} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} { return $region }
    }
  }
  return NULL
}

proc add_spare_group {group px py clock} {
  set block [ord::get_db_block]
  set region [spare_region $px $py]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set group_width [expr {round(16.0 * [$block getDefUnits])}]
  set x $px
  set y $py
  set ties {}
  set tie_index 0
  set tie_names [dict keys $::spare_ties]
  foreach {name master_name} [concat $::spare_ties $::spare_cells] {
    set master [spare_master $master_name]
    set inst [odb::dbInst_create $block $master ${::spare_prefix}${group}_$name]
    if {$x + [$master getWidth] > $px + $group_width} {
      set x $px
      set y [expr {$y + $row_height}]
    }
    $inst setOrigin $x $y
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} { $region addInst $inst }
    set x [expr {$x + [$master getWidth]}]
    if {[dict exists $::spare_ties $name]} {
      set net [odb::dbNet_create $block ${::spare_prefix}${group}_${name}_net]
      [$inst findITerm [spare_output $master]] connect $net
      dict set ties $name $net
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      if {[string match dff_* $name] && [$mterm getName] eq "CLK"} {
        [$inst findITerm [$mterm getName]] connect $clock
        continue
      } elseif {[string match dff_* $name]} {
        set tie $::spare_flop_tie
      } else {
        set tie [lindex $tie_names [expr {1 + $tie_index % ([llength $tie_names] - 1)}]]
        incr tie_index
      }
      [$inst findITerm [$mterm getName]] connect [dict get $ties $tie]
    }
  }
}

# Groups on a regular grid over an area given in um, and groups at the mean place of named
# logic. A point on a macro or partition moves to the nearest clear place.
proc place_spare_groups {area columns rows grid_clock sites} {
  lassign $area west south east north
  set clock [[ord::get_db_block] findNet $grid_clock]
  if {$clock eq "NULL"} { error "no clock net $grid_clock for the spare grid" }
  set groups {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$west + ($column + 0.5) * ($east - $west) / $columns}]
      set y [expr {$south + ($row + 0.5) * ($north - $south) / $rows}]
      lappend groups [format grid_%d_%d $column $row] $x $y $clock
    }
  }
  foreach {name pattern count} $sites {
    lassign [spare_site $pattern] x y clock
    for {set index 0} {$index < $count} {incr index} {
      lappend groups ${name}_$index [expr {$x + ($index - ($count - 1) / 2.0) * 20.0}] $y $clock
    }
  }
  foreach {group x y clock} $groups {
    lassign [spare_free_point $x $y 15.0] px py
    add_spare_group $group $px $py $clock
    puts "SPARES group $group at [format {%.1f %.1f} [expr {$px / double([[ord::get_db_block] getDefUnits])}] [expr {$py / double([[ord::get_db_block] getDefUnits])}]] um, clock [$clock getName]"
  }
  return [expr {[llength $groups] / 4}]
}

# Once legal, spare cells are fixed and kept from repair, so that no later stage resizes,
# moves or removes them. The tree builder refuses a flip-flop that repair may not touch, so
# those are fixed in place alone, and no repair changes a cell whose output is open.
proc fix_spare_cells {} {
  set names {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    if {[$inst findITerm CLK] eq "NULL"} { lappend names [$inst getName] }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match ${::spare_prefix}* [$net getName]]} { lappend nets [$net getName] }
  }
  set_dont_touch [get_cells $names]
  set_dont_touch [get_nets $nets]
  return [llength $names]
}

proc report_spare_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0.0
  set count 0
  set counts {}
  foreach inst [$block getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]]} continue
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  puts "SPARES $count cells, [format %.1f $area] um2"
  dict for {master number} $counts { puts "SPARES $master $number" }
}
