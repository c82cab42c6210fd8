source $::env(SETUP)
source flow/asrc_top/read.tcl
read_db $::env(TOP_DB)

# ESTIMATED WIRES
# The netlist is written from the same database, so that its names match the SPEF's.
source flow/common/parasitics.tcl
estimate_parasitics -placement -spef_file $::env(RESULTS)/top.spef
write_verilog $::env(RESULTS)/top.v
