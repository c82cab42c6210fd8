set top pass_length
set clocks 2
set shared {}
set cuts {
  port.core_reset_n
  port.stream_reset_n
  port.u_ncts.stream_toggle
  port.u_ncts.stream_stamp
  port.window_valid
}
source [file join [file dirname [info script]] flow.tcl]
