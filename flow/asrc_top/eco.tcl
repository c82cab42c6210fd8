source $::env(SETUP)
set lib_corners {slow fast}
source flow/asrc_top/corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/asrc_top/clock_balance.tcl
source flow/asrc_top/route_repairs.tcl

read_db $::env(ECO_INPUT)
source flow/common/parasitics.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports

# PARASITICS AND CONSTRAINTS
# The routed layout's extraction at each RC corner, as sign-off reads it. The router's own
# extraction put the facing registers' clock 0.17 ns earlier at the slow corner. The
# constraints come after it, so that the port budgets count from the mean arrival on these
# wires, and the parasitics are read again for the loads that the constraints set.
proc read_parasitics {} {
  foreach corner $::lib_corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)_$corner.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_parasitics
report_partition_clocks routed
report_axi_root routed
report_worst_slack -max
report_worst_slack -min

# PARTITION CLOCK DELAY OR REPAIR
# The nets that a chain changes have no parasitics until they are routed and extracted again,
# which left port registers up to 0.06 ns later than estimated. Two rounds set the chains, and
# a third repairs setup and hold with no chain changing, so that every path it judges has
# its extracted wires. Hold is repaired there alone, and only at the ends under its margin.
# A last round reads the shift mode's constraints, in which the AXI registers take core_clk
# through the clock mux's test input, later than axi_clk at the fast corner, and repairs hold
# there with a small margin. Shift has 40 ns for setup.
global_route -start_incremental
if {$::env(ECO_STEP) eq "balance"} {
  balance_partition_clocks {}
  report_partition_clocks balanced
  balance_axi_root {}
  report_axi_root balanced
} elseif {$::env(ECO_STEP) eq "shift"} {
  source $::env(LAYOUT_HOOKS)
  repair_timing -hold -hold_margin $shift_hold_margin {*}[hold_repair_options]
} else {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  source $::env(LAYOUT_HOOKS)
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
}
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# ANTENNAS AND CHECKS
repair_routed_antennas ECO $reports/eco_drc.rpt
report_route_faults ECO $reports/eco_antennas.rpt $reports/eco_drc.rpt
check_placement
check_supplies $supply_nets

write_db $::env(ECO_OUTPUT).odb
write_def $::env(ECO_OUTPUT).def
