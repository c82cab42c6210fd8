# Scan stops reached from nets with their polarity. A scan input pin of a hardened block is
# a stop of its own, since the top's chains end there.
proc next_stops {starts} {
  set stops {}
  set seen {}
  while {[llength $starts]} {
    set starts [lassign $starts net inverted]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match $::scan_cells $master] && $pin eq "SCD"} {
        if {!$inverted} { lappend stops [list flop $inst] }
      } elseif {[[$inst getMaster] isBlock] && [string first "$::scan_in_port\[" $pin] == 0} {
        if {!$inverted} { lappend stops [list block [$inst getName]/$pin] }
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend starts [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend starts [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {!$inverted && [string first "$::scan_out_port\[" [$bterm getName]] == 0} {
        lappend stops [list port [$bterm getName]]
      }
    }
  }
  return $stops
}
