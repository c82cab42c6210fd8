set top release_mbist
set clocks 1
set shared {}
set cuts {}
source [file join [file dirname [info script]] flow.tcl]
