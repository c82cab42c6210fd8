# Ports whose names match any of the patterns, supply ports left out.
proc ports_matching {block patterns} {
  lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set hit 1 }
    }
    expr {$hit && [[$bterm getNet] getSigType] ni {POWER GROUND} ? $name : [continue]}
  }]
}
