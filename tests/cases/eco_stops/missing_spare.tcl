# A spare group that does not exist
connect spare_grid_9_9_inv_0 A spare_grid_1_1_tie_hi_0_net
