# CLOCK GATES BY THEIR SINKS
# The placer counts a net's bounding box, so a gate may sit anywhere inside its registers'
# box, often at the edge next to its enable logic, and the tree below it then starts with a
# long wire. Each gate goes to the median of its registers' positions before legalization,
# so that the tree builder starts every gated branch in the middle of its group.
proc place_clock_gates {masters} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set count 0
  set moved 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} { error "clock gate [$inst getName] drives no register" }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    lassign [$inst getLocation] old_x old_y
    set moved [expr {$moved + (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "CLOCK GATES $count placed by their registers, [format %.0f $moved] um moved in all"
}
