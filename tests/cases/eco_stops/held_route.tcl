# The outputs of two spare inverters about 390 um apart in one row of groups joined, which the
# router takes partly over Metal5
new_net eco_probe
connect spare_grid_1_1_inv_1 Y eco_probe
connect spare_grid_3_1_inv_1 Y eco_probe
