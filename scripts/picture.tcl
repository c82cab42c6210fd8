source $::env(SETUP)
source flow/common/read.tcl
read_def $::env(DEF)
save_image -width 900 $::env(IMAGE)
