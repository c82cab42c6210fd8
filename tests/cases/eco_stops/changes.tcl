# The first inverter of spare group grid_1_1 reads the signal net nearest to it whose wiring
# runs on a held layer, and drives the group's first NAND gate on a new net. That net is found
# by query, because it changes with every layout of the partition.
set inverter [$::block findInst spare_grid_1_1_inv_0]
lassign [$inverter getOrigin] inverter_x inverter_y
set nearby {}
foreach net [$::block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [string match spare_* [$net getName]]} continue
  set distance 1e18
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {min($distance, abs([$box xCenter] - $inverter_x) + abs([$box yCenter] - $inverter_y))}]
  }
  lappend nearby [list $distance $net]
}
set test_net ""
foreach entry [lsort -real -index 0 $nearby] {
  set net [lindex $entry 1]
  if {[llength [held_layers_touched [$net getWire]]]} {
    set test_net [$net getName]
    break
  }
}

new_net eco_test_inverted
connect spare_grid_1_1_inv_0 A $test_net
connect spare_grid_1_1_inv_0 Y eco_test_inverted
connect spare_grid_1_1_nand2_0 A eco_test_inverted
