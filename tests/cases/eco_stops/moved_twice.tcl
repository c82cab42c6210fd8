# The test change, with the NAND gate's input moved a second time
source [file join [file dirname [info script]] changes.tcl]
connect spare_grid_1_1_nand2_0 A $test_net
