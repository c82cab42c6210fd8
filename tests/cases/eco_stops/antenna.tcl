# Two gates about 620 um apart in one row of groups, joined with no driver
new_net eco_probe
connect spare_grid_0_1_inv_1 A eco_probe
connect spare_grid_3_1_inv_1 A eco_probe
