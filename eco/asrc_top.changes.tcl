# EXIT CLEAR
# One inverter of test_mode clears the exit flip-flops of both synchronizers. Its input
# branch stays on Metal4 and below there, where a second inverter beside the AXI synchronizer
# would have needed a new via up to test_mode's Metal5 wire.
new_net eco_exit_clear
connect spare_core_reset_1_inv_0 A net6711
connect spare_core_reset_1_inv_0 Y eco_exit_clear

# CORE RESET SYNCHRONIZER
# Exit flip-flops and AND from the group beside u_core_reset_sync, on leaf 243 of the core
# tree with the synchronizer. Only the test-mode mux (_2622_) takes the gated reset, since the
# second stage also feeds the scan chain.
new_net eco_core_exit_stage1
new_net eco_core_exit_stage2
new_net eco_core_reset_gated
connect spare_core_reset_1_dff_0 RESET_B eco_exit_clear
connect spare_core_reset_1_dff_0 D spare_core_reset_1_tie_hi_0_net
connect spare_core_reset_1_dff_0 Q eco_core_exit_stage1
connect spare_core_reset_1_dff_1 RESET_B eco_exit_clear
connect spare_core_reset_1_dff_1 D eco_core_exit_stage1
connect spare_core_reset_1_dff_1 Q eco_core_exit_stage2
connect spare_core_reset_1_ao21_0 A1 _2254_
connect spare_core_reset_1_ao21_0 A2 eco_core_exit_stage2
connect spare_core_reset_1_ao21_0 X eco_core_reset_gated
connect _2622_ A0 eco_core_reset_gated

# AXI RESET SYNCHRONIZER
# The group beside u_axi_reset_sync is on leaf 83 of the AXI clock, after its test mux. The
# second stage reaches the test-mode mux (u_regs._1044_) through a buffer, whose output also
# feeds the scan chain, so the AND takes the buffered stage and drives the mux alone.
new_net eco_axi_exit_stage1
new_net eco_axi_exit_stage2
new_net eco_axi_reset_gated
connect spare_axi_reset_0_dff_0 RESET_B eco_exit_clear
connect spare_axi_reset_0_dff_0 D spare_axi_reset_0_tie_hi_0_net
connect spare_axi_reset_0_dff_0 Q eco_axi_exit_stage1
connect spare_axi_reset_0_dff_1 RESET_B eco_exit_clear
connect spare_axi_reset_0_dff_1 D eco_axi_exit_stage1
connect spare_axi_reset_0_dff_1 Q eco_axi_exit_stage2
connect spare_axi_reset_0_ao21_0 A1 net6403
connect spare_axi_reset_0_ao21_0 A2 eco_axi_exit_stage2
connect spare_axi_reset_0_ao21_0 X eco_axi_reset_gated
connect u_regs._1044_ A0 eco_axi_reset_gated
