source $::env(SETUP)
source flow/asrc_top/read.tcl
source flow/common/checks.tcl

read_db $::env(RESULTS)/5_eco.odb

# FILL
# Plain fill cells only, because the decap cells break the kit's Metal1 rule M1.b.
filler_placement $fill_cells
global_connect
check_placement
check_supplies $supply_nets

# OUTPUTS
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS)/final.v
