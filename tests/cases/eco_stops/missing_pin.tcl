# An inverter has no pin Z
connect spare_grid_1_1_inv_0 Z spare_grid_1_1_tie_hi_0_net
