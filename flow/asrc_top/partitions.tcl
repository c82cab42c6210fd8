# PARTITIONS
# The instances of the partition in port order, which their names follow.
proc partition_instances {block master} {
  set names [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]]
  puts "PARTITIONS $names"
  if {[llength $names] != 4} {
    error "expected four instances of $master, found [llength $names]"
  }
  return $names
}

# LOGIC AREA
# Every cell of the top once the flops are scan flops and the tree and repairs have grown the
# logic by the allowance, in um2.
proc grown_cell_area {block} {
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set flop_count 0
  set flop_master [lindex $::scan_flop_map 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $flop_master} { incr flop_count }
  }
  set scan_master [$db findMaster [lindex $::scan_flop_map 1]]
  set plain_master [$db findMaster $flop_master]
  set scan_growth [expr {$flop_count * ([$scan_master getWidth] * [$scan_master getHeight]
    - [$plain_master getWidth] * [$plain_master getHeight]) / double($dbu * $dbu)}]
  set grown_area [expr {(1.0 + $::growth_allowance) * ($cell_area + $scan_growth)}]
  puts "OUTLINE synthesized cells    [format %10.0f $cell_area] um2"
  puts "OUTLINE scan flops           [format %10.0f $scan_growth] um2 ($flop_count flops)"
  puts "OUTLINE cells with allowance [format %10.0f $grown_area] um2 (x [expr {1.0 + $::growth_allowance}])"
  return $grown_area
}

# PARTITION SHARES
# Each partition's share of the top: the flops that feed its inputs or take its outputs, and
# the gates that feed only those flops and the partition's slice of the register file. The
# shares go into the dicts named by facing_var and slices_var, keyed by partition.
proc partition_shares {block partitions facing_var slices_var} {
  upvar 1 $facing_var facing $slices_var slices
  set scan_master [lindex $::scan_flop_map 1]
  set facing {}
  set slices {}
  foreach name $partitions port {0 1 2 3} {
    set inst [$block findInst $name]
    set flops {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set flop [$other getInst]
        if {$flop eq $inst || [[$flop getMaster] getName] ne $scan_master} continue
        if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D")} {
          dict set flops [$flop getName] $flop
        }
      }
    }

    # gates whose every load is one of these flops
    set cells {}
    dict for {flop_name flop} $flops {
      set net [[$flop findITerm D] getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        if {[[$gate getMaster] getName] eq $scan_master || [[$gate getMaster] isBlock]} continue
        set others [lmap load [$net getITerms] {
          expr {[$load isInputSignal] && ![dict exists $flops [[$load getInst] getName]] ? $load : [continue]}
        }]
        if {![llength $others]} { dict set cells [$gate getName] $gate }
      }
    }
    set gates [dict size $cells]

    foreach cell [$block getInsts] {
      if {[regexp $::slice_pattern [$cell getName] -> index] && $index == $port && ![dict exists $flops [$cell getName]]} {
        dict set cells [$cell getName] $cell
      }
    }
    if {[dict size $cells] == $gates} { error "no register file slice found for $name" }
    dict set facing $name $flops
    dict set slices $name $cells
    puts "SLICE $name: [dict size $flops] facing flops, $gates gates that feed only them, [expr {[dict size $cells] - $gates}] other cells of its register file slice"
  }
}

# Each region is as tall as the largest share needs at slice_utilization, with the allowance
# for the tree and repairs.
proc region_height {shares width} {
  set largest 0.0
  dict for {name cells} $shares {
    set area 0.0
    dict for {cell_name cell} $cells {
      set master [$cell getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
    set largest [expr {max($largest, $area)}]
  }
  set height [expr {(1.0 + $::growth_allowance) * $largest / ($::slice_utilization * $width)}]
  puts "OUTLINE region cells         [format %10.0f $largest] um2 at most, [format %.2f $height] um at [format %.0f [expr {100 * $::slice_utilization}]]%"
  expr {$::row_height * ceil($height / $::row_height)}
}

# REGION SPAN
# The regions span the partition's north pins and a margin, in dbu from the partition's
# west edge, which leaves the strip over the channels to the shared logic and to the wires
# that pass the partitions. Both regions leave a gap over the partition's clock pin, so that
# the tree's last buffer and the partition's clock delay stand right next to the pin. Routed
# round a region from its side, that wire ran 340 to 470 um, and it made the partition clock
# 0.05 to 0.07 ns later at the fast corner for the same arrival at the slow one. Returns the
# span and the gap: west, gap west, gap east, east.
proc region_span {block_lef} {
  set pin_west 1e9
  set pin_east -1e9
  set master_box [$block_lef getPlacementBoundary]
  foreach mterm [$block_lef getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      set pin_box [$mpin getBBox]
      if {[$pin_box yMax] < [$master_box yMax]} continue
      set pin_west [expr {min($pin_west, [$pin_box xMin])}]
      set pin_east [expr {max($pin_east, [$pin_box xMax])}]
    }
  }
  set margin [expr {round($::region_margin / $::site_width) * round($::site_width * $::dbu)}]
  set pin_west [expr {max(0, $pin_west - $margin)}]
  set pin_east [expr {min([$block_lef getWidth], $pin_east + $margin)}]
  set clock_box [[lindex [[$block_lef findMTerm core_clk] getMPins] 0] getBBox]
  set site_step [expr {round($::site_width * $::dbu)}]
  set gap_west [expr {$site_step * (([$clock_box xCenter] - $margin / 2) / $site_step)}]
  set gap_east [expr {$gap_west + $margin}]
  list $pin_west $gap_west $gap_east $pin_east
}

# One region of a partition's share, in two boxes either side of the clock gap.
proc share_region {block kind name span bottom top cells} {
  lassign $span pin_west gap_west gap_east pin_east
  set box [[$block findInst $name] getBBox]
  set region [odb::dbRegion_create $block ${kind}_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$box xMin] + $pin_west}] $bottom [expr {[$box xMin] + $gap_west}] $top
  odb::dbBox_create $region [expr {[$box xMin] + $gap_east}] $bottom [expr {[$box xMin] + $pin_east}] $top
  dict for {cell_name cell} $cells { $region addInst $cell }
  puts "[string toupper $kind] $name: [dict size $cells] cells in\
    [format %.2f [microns [expr {[$box xMin] + $pin_west}]]]-[format %.2f [microns [expr {[$box xMin] + $pin_east}]]] x\
    [format %.2f [microns $bottom]]-[format %.2f [microns $top]] um"
}
