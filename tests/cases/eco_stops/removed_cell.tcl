# A spare inverter taken out
set inverter [$::block findInst spare_grid_1_1_inv_0]
$inverter setDoNotTouch 0
foreach iterm [$inverter getITerms] {
  if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy $inverter
