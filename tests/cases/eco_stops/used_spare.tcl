# The NAND gate of the test change, taken again on the test change's own result
connect spare_grid_1_1_nand2_0 B eco_test_inverted
