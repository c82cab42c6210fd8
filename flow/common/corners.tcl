# LIBRARIES BY CORNER
# Reads the technology, the cells and the macros with the Liberty of every corner named in
# lib_corners. A session with one corner needs no corner names, so views can be written one
# corner at a time. The macros are characterized at -55 C where the cells are at -40 C.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}

set corner_option {}
if {[llength $lib_corners] > 1} {
  define_corners {*}$lib_corners
}
foreach corner $lib_corners {
  if {[llength $lib_corners] > 1} { set corner_option [list -corner $corner] }
  read_liberty {*}$corner_option $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach master $macro_masters {
    read_liberty {*}$corner_option $sram_dir/lib/${master}_[dict get $macro_corners $corner].lib
  }
}
