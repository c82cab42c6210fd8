set top stream_toggle
set clocks 1
set divided {stream_clk core_clk stream_edge}
set shared {}
set cuts {}
source [file join [file dirname [info script]] flow.tcl]
