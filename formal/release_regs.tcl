set top release_regs
set clocks 1
set divided {axi_clk core_clk axi_edge}
set shared {}
set cuts {}
source [file join [file dirname [info script]] flow.tcl]
