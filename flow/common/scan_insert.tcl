# FLOP SWAP
# The layout tool has no scan commands, so scan is inserted by database edits. Every plain
# flop is replaced by its scan twin under the same name and on the same nets, and its scan
# enable is tied to the enable port. The scan data pins stay open until stitching. Flops whose
# names match a pattern of unswapped stay as they are.
proc swap_scan_flops {flop_map enable_port {unswapped {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  foreach {plain scan} $flop_map {
    set scan_master [$db findMaster $scan]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $plain} continue
      set name [$inst getName]
      if {[llength [lmap pattern $unswapped { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        incr kept
        continue
      }
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
          lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SCE] connect $enable_net
      incr swapped
    }
  }
  puts "SCAN swapped $swapped flops, kept $kept unswapped"
  if {[llength $unswapped] && !$kept} { error "no flop matches the unswapped patterns $unswapped" }
}

# CHAIN STITCHING
# Order the scan flops by place in bands from west to east, each band running south on its
# west half and back north on its east half, so that both ends of every chain lie near the
# north edge. With a column width in um, a band instead runs south and north in turn through
# columns of that width, from west to east, so that its stitches cross a vertical line in
# the band only once. A synchronizer's first stage is always followed by the flop that it
# feeds, so no chain ends on a first stage. Chains get equal lengths within one flop. Each
# chain ends on a flop of the clock that times the output port in the functional modes, so
# that the port is no crossing there.
proc stitch_scan_chains {scan_master chain_count in_port out_port first_stage end_clock {column_width 0}} {
  set block [ord::get_db_block]
  set flops [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $scan_master ? $inst : [continue]}
  }]

  # units of one flop, or a first stage with the flop that reads it
  set partner {}
  foreach inst $flops {
    set name [$inst getName]
    if {![regexp $first_stage $name]} continue
    set readers [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
      expr {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] eq $scan_master
        ? [$iterm getInst] : [continue]}
    }]
    if {[llength $readers] != 1} { error "scan: first stage $name feeds [llength $readers] flops" }
    dict set partner $name [lindex $readers 0]
  }
  puts "SCAN [dict size $partner] synchronizer first stages kept ahead of the flops that they feed"
  set followers [lmap {name inst} $partner { $inst getName }]
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {$name in $followers} continue
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $partner $name]} { lappend members [dict get $partner $name] }
    lappend units [list $x $y $members]
  }

  # bands of equal flop count from west to east
  set units [lsort -integer -index 0 $units]
  set total [llength $flops]
  set bands {}
  set band {}
  set count 0
  set band_index 0
  foreach unit $units {
    lappend band $unit
    incr count [llength [lindex $unit 2]]
    if {$band_index < $chain_count - 1 && $count >= ($band_index + 1) * $total / double($chain_count)} {
      lappend bands $band
      set band {}
      incr band_index
    }
  }
  lappend bands $band

  set chain 0
  foreach band $bands {
    if {$column_width > 0} {
      set west [lindex $band 0 0]
      set width [expr {$column_width * [$block getDefUnits]}]
      set columns {}
      foreach unit $band {
        dict lappend columns [expr {int(([lindex $unit 0] - $west) / $width)}] $unit
      }
      set sorted {}
      set south 1
      foreach column [lsort -integer [dict keys $columns]] {
        set units [dict get $columns $column]
        lappend sorted {*}[expr {$south ? [lsort -integer -decreasing -index 1 $units] : [lsort -integer -index 1 $units]}]
        set south [expr {!$south}]
      }
    } else {
      set half [expr {[llength $band] / 2}]
      set down [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
      set up [lsort -integer -index 1 [lrange $band $half end]]
      set sorted [concat $down $up]
    }
    set order {}
    foreach unit $sorted { lappend order {*}[lindex $unit 2] }
    set order [end_on_clock $order $end_clock [concat [dict keys $partner] $followers]]
    connect_chain $block $order ${in_port}\[$chain\] ${out_port}\[$chain\]
    puts "SCAN chain $chain: [llength $order] flops"
    incr chain
  }
}

# The clock port that a flop's clock comes from, through buffers, inverters and clock gates.
# A clock mux or any other cell ends the search with no port.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Moves the chain's last flop of the end clock, other than a synchronizer stage, to its end.
proc end_on_clock {order end_clock stages} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {[$inst getName] in $stages} continue
    if {[clock_root $inst] eq $end_clock} {
      if {$index < [llength $order] - 1} {
        puts "SCAN chain end moved past [expr {[llength $order] - 1 - $index}] flops to [$inst getName] on $end_clock"
      }
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "scan: no flop of $end_clock can end the chain"
}

# Wires one chain: the input port to the first scan data pin, each Q to the next scan data
# pin, and the last Q to the output port, whose old driver goes if nothing else reads it.
proc connect_chain {block order in_name out_name} {
  set in_net [[$block findBTerm $in_name] getNet]
  set previous $in_net
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  set out_bterm [$block findBTerm $out_name]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set readers [lmap iterm [$old_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $readers]} {
      foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old_net
    }
  }
}
