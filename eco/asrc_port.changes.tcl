# CORE RESET SYNCHRONIZER
# Exit flip-flops and AND from the group beside u_core_reset, on leaf 107 of the core tree.
# The AND is an AND-OR with its OR input left on its low tie. Only the test-mode mux (_1519_)
# takes the gated reset, since the second stage also feeds the scan chain.
new_net eco_core_exit_clear
new_net eco_core_exit_stage1
new_net eco_core_exit_stage2
new_net eco_core_reset_gated
connect spare_core_reset_1_inv_0 A test_mode_buffered4956
connect spare_core_reset_1_inv_0 Y eco_core_exit_clear
connect spare_core_reset_1_dff_0 RESET_B eco_core_exit_clear
connect spare_core_reset_1_dff_0 D spare_core_reset_1_tie_hi_0_net
connect spare_core_reset_1_dff_0 Q eco_core_exit_stage1
connect spare_core_reset_1_dff_1 RESET_B eco_core_exit_clear
connect spare_core_reset_1_dff_1 D eco_core_exit_stage1
connect spare_core_reset_1_dff_1 Q eco_core_exit_stage2
connect spare_core_reset_1_ao21_0 A1 _0511_
connect spare_core_reset_1_ao21_0 A2 eco_core_exit_stage2
connect spare_core_reset_1_ao21_0 X eco_core_reset_gated
connect _1519_ A0 eco_core_reset_gated

# STREAM RESET SYNCHRONIZER
# The group beside u_stream_reset is on leaf 11 of the stream clock, after its test mux.
new_net eco_stream_exit_clear
new_net eco_stream_exit_stage1
new_net eco_stream_exit_stage2
new_net eco_stream_reset_gated
connect spare_stream_reset_0_inv_0 A test_mode_buffered4956
connect spare_stream_reset_0_inv_0 Y eco_stream_exit_clear
connect spare_stream_reset_0_dff_0 RESET_B eco_stream_exit_clear
connect spare_stream_reset_0_dff_0 D spare_stream_reset_0_tie_hi_0_net
connect spare_stream_reset_0_dff_0 Q eco_stream_exit_stage1
connect spare_stream_reset_0_dff_1 RESET_B eco_stream_exit_clear
connect spare_stream_reset_0_dff_1 D eco_stream_exit_stage1
connect spare_stream_reset_0_dff_1 Q eco_stream_exit_stage2
connect spare_stream_reset_0_ao21_0 A1 _0523_
connect spare_stream_reset_0_ao21_0 A2 eco_stream_exit_stage2
connect spare_stream_reset_0_ao21_0 X eco_stream_reset_gated
connect u_ncts._3363_ A0 eco_stream_reset_gated
