source $::env(SETUP)
source flow/asrc_top/read.tcl
read_def $::env(DEF)
save_image -width 1800 $::env(IMAGE)
