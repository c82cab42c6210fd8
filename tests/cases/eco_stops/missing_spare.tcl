# A spare group that does not exist
connect spare_core_reset_9_inv_0 A test_mode_buffered4956
