# RESET TRUNKS
# A reset net with at least min_loads register reset pins gets one buffer for each cluster of
# about per_trunk of them, at the cluster's centre, and repair then buffers each cluster on
# its own. Clusters are found by k-means over the placed registers, seeded along x. A trunk
# buffer joins the region of its registers where they all share one, and is kept through the
# repairs. The buffers and their nets are named by prefix and a number.
proc build_reset_trunks {min_loads per_trunk master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set nets {}
  foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {
      expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $iterm : [continue]}
    }]
    if {[llength $pins] >= $min_loads} { lappend nets [list $net $pins] }
  }

  set trunk 0
  foreach entry $nets {
    lassign $entry net pins
    set points [lmap iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      list $x $y $iterm
    }]
    set count [expr {int(ceil([llength $points] / double($per_trunk)))}]
    set sorted [lsort -integer -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
      lappend centres [lrange [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]] 0 1]
    }

    for {set round 0} {$round < 20} {incr round} {
      set members {}
      foreach point $points {
        lassign $point x y
        set best 0
        set best_distance Inf
        set index 0
        foreach centre $centres {
          lassign $centre cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        dict lappend members $best $point
      }
      set moved {}
      for {set index 0} {$index < $count} {incr index} {
        if {![dict exists $members $index]} {
          lappend moved [lindex $centres $index]
          continue
        }
        set group [dict get $members $index]
        set sum_x 0
        set sum_y 0
        foreach point $group {
          incr sum_x [lindex $point 0]
          incr sum_y [lindex $point 1]
        }
        lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      }
      if {$moved eq $centres} break
      set centres $moved
    }

    dict for {index group} $members {
      lassign [lindex $centres $index] cx cy
      set buffer [odb::dbInst_create $block $master ${prefix}_$trunk]
      set output [odb::dbNet_create $block ${prefix}_${trunk}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      set regions [lsort -unique [lmap point $group { [[lindex $point 2] getInst] getRegion }]]
      if {[llength $regions] == 1 && $regions ne "NULL"} { $regions addInst $buffer }
      set_dont_touch [$buffer getName]
      incr trunk
    }
    puts "RESET TRUNKS [$net getName]: [llength $points] reset pins in $count clusters"
  }
  return $trunk
}
