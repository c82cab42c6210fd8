# The first exit flip-flop of the core synchronizer, already taken by release 1.4
connect spare_core_reset_1_dff_0 D spare_core_reset_1_tie_lo_0_net
