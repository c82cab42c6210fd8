set top release_capture
set clocks 1
set shared {}
set cuts {}
source [file join [file dirname [info script]] flow.tcl]
