# A spare inverter moved one site to the east
set inverter [$::block findInst spare_grid_1_1_inv_0]
$inverter setDoNotTouch 0
$inverter setPlacementStatus PLACED
lassign [$inverter getOrigin] x y
$inverter setOrigin [expr {$x + 480}] $y
