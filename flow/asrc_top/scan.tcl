source $::env(SETUP)
source flow/asrc_top/read.tcl
source flow/common/checks.tcl
source flow/common/scan_insert.tcl

read_db $::env(RESULTS)/1_floorplan.odb
read_sdc $::env(SDC)
source flow/common/parasitics.tcl

# FIRST PLACEMENT
# A quick placement without timing gives the flops the places by which the chains are ordered.
global_placement -density $place_density

# CHAINS
# Only the top's own flops are chained here. The partitions' chains reach the scan pins
# through the RTL.
stitch_scan_chains [lindex $scan_flop_map 1] $scan_chain_count $scan_in_port $scan_out_port $sync_first_stage \
  $scan_end_clock $scan_column_width

write_db $::env(RESULTS)/2_scan.odb
