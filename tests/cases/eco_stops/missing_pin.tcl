# An inverter has no pin Z
connect spare_core_reset_1_inv_0 Z test_mode_buffered4956
