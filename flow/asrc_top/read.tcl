source flow/common/read.tcl

# PARTITION VIEWS
read_lef $block_views/$block_master.lef
read_liberty $block_views/${block_master}_$block_corner.lib
