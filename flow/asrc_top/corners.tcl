source flow/common/corners.tcl

# PARTITION VIEWS BY CORNER
read_lef $block_views/$block_master.lef
set corner_option {}
foreach corner $lib_corners {
  if {[llength $lib_corners] > 1} { set corner_option [list -corner $corner] }
  read_liberty {*}$corner_option $block_views/${block_master}_$corner.lib
}
