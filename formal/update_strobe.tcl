set top update_strobe
set clocks 2
set cuts {}
set shared {
  core_reset_n
  stream_reset_n
  u_ncts.stream_toggle
  u_ncts.stream_stamp
  window_valid
  mix_done
  mix_sample
  mix_mask
  pair_changed
  hist0_rdata
  hist1_rdata
  coef_even_rdata
  coef_odd_rdata
  stamp_rdata
}
source [file join [file dirname [info script]] flow.tcl]
