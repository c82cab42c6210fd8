# The outputs of two spare inverters of one group joined, with routing blockages on Metal1 to
# Metal4 over one of the pins, so that the router can't reach it
new_net eco_probe
connect spare_grid_1_1_inv_0 Y eco_probe
connect spare_grid_1_1_inv_1 Y eco_probe
set box [[[$::block findInst spare_grid_1_1_inv_1] findITerm Y] getBBox]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $::block [[[ord::get_db] getTech] findLayer $layer] \
    [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]
}
